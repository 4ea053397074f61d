===============
First placement
===============

The first run of the flow through detailed placement, on the netlist of the first synthesis, missed setup at SS by 63 ps with ideal clocks.
Three endpoints failed, all on the loader's signature register.

::

   Startpoint: u_pending_queue.head_data[544]
   ...          FAx1 and XOR cells of the nine-lane CRC tree
   Endpoint:   u_window_loader.append_signature[0]
   slack (VIOLATED)                       -63.4

Diagnosis
=========

The expected record's signature was hashed in one cycle from the pending queue's capture registers, which stand at the mouths of the nine pending macros across the whole width of the die, into the append register beside the window in the west.
The lane partials are local to their columns, but their XOR tree and the wire from the east columns to the window do not fit beside the CRC logic in one cycle.

Fix
===

The append register now holds the nine 16-bit lane partials, and their XOR is taken after the register, on the way into the window's entries.
That input of each entry's select is prepared from registered state and is not on the retire loop, so the loop is unchanged.
The append register grows by 128 flops.
See the run record of the next run for the result.

Other figures of this run: core 201.5 x 101.3 um, utilization 56.5% after the scan swap with taps, global-route overflow 0 after four rounds, middle band 140.0 x 39.5 um at 54.1% cell density, 16 chains of 634 to 635 flops on ``clk_core`` and one of 69 on ``clk_reg``.
