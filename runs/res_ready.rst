=====================
Branches of res_ready
=====================

In release 1.0 the worst setup path at SS ran from ``res_ready`` through its port buffer, which hold repair had replaced with a delay cell (``HB3xp67``, 86 ps) for the port's short branch to ``res_valid``.
The delay then lay on the long branch too, which decides the result FIFO's pop and fans out to every output bit (`worst paths <worst_paths.rst>`_).

Fix
===

Before each hold repair the flow now holds the buffer of every input port whose setup slack at the slow corner is under 200 ps (``HOLD_PORT_SETUP_GUARD``), so that hold repair cannot resize it into a delay cell and puts its delay on the short branch instead (commit df07ec7).
In the release design this holds the buffers of ``exp_valid`` (``rebuffer3548``, which placement repair put in place of its first buffer), ``res_ready``, ``scan_en`` and ``test_mode``::

   hold repair: 4 port buffers held: rebuffer3548 input4564 input5144 input5161

The port nets themselves are held from port buffering on (commit 7b661cb), so no repair removes a port buffer either.

Results
=======

Both branches in func, the long one for setup at SS and the short one for hold at FF.
The layout tool's figures come from ``make worst-paths`` with the hand-off SPEF, which equals sign-off's parasitics; sign-off reports only the worst path of each check, which at SS is the long branch of ``res_ready`` in both releases.

.. list-table::
   :header-rows: 1

   * - Branch
     - Release 1.0 (86b39eb)
     - Release 1.1 (7b661cb)
   * - port buffer
     - ``HB3xp67``, 86 ps at SS
     - ``BUFx6f``, 16 ps at SS
   * - long branch, setup at SS, sign-off
     - +54.4 ps
     - +103.2 ps
   * - long branch, setup at SS, layout tool
     - +57.2 ps
     - +105.2 ps
   * - short branch, hold at FF, layout tool
     - +32.9 ps, to ``res_valid``
     - +23.7 ps, to ``result_drop_late``, behind one ``HB1xp67`` on that branch

The short branch at FF in release 1.1::

    150.0  150.0   clock network delay (propagated)
      0.0  150.0 ^ input external delay
      8.5  159.6 ^ input4564/Y (BUFx6f_ASAP7_75t_SL)
     12.6  172.2 ^ _37891_/Y (OR2x6_ASAP7_75t_SL)
      8.6  180.9 v _59882_/Y (NOR2x1_ASAP7_75t_L)
     18.8  199.7 v _62832_/Y (AND3x1_ASAP7_75t_R)
     18.2  217.9 v hold5967/Y (HB1xp67_ASAP7_75t_R)
                   u_reporter.result_drop_late$_SDFF_PP0_/D

The long branch gained 48.8 ps at sign-off, and the short branch keeps 23.7 ps of hold, so the fix gains what was expected.
``res_ready`` is still the worst setup path of the block, now with 103.2 ps to spare.
