=======
Mutants
=======

The first mutants run of the sign-off command on the top-level bench caught 29 of 30 mutants drawn over all modules and 18 of 20 in control logic, above the bars of 26 and 14.
Three survived.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run saw it
     - Test added
   * - ``reset_sync``: ``test_mode`` stuck at 0 at the bypass's inverter
     - no run raised ``test_mode``
     - a test-mode phase in the resets run: each reset takes effect at the first edge of its clock after the pin changes, entering and leaving, against the third edge in functional mode
   * - ``reg_front``: the request-taken condition stuck at 1 for the write-data holding register
     - the bench held the fields until the acknowledge, as the protocol asks, and at 900 MHz the core takes the fields before the next ``clk_reg`` edge
     - the interface now states that fields are sampled when the request is taken; the registers run changes them afterwards, also with ``clk_core`` slowed to 10 ns, and reads back the original access
   * - ``match_window``: the term that discards an expiry check of an entry retired in the same cycle, stuck at 0
     - no response hit an entry in the exact cycle its age passed the timeout
     - directed case ``hit_at_expiry``, which sweeps a response around that cycle with a young record behind it that must not go stale

With those tests the mutants check caught 30 of 30 and 20 of 20.
The design was not changed for any mutant.
