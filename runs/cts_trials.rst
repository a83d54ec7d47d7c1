Clock tree trials after full run 2: the long fe_clk wires
==========================================================

Full run 2 left three fe_clk nets whose leaf buffers sit about 150 um from
their driver on minimum-width M4: 484.5 ps of slew at
``clkbuf_leaf_0_fe_clk/A`` extracted, against Liberty's 320 ps and the SDC's
90 ps clock-path limit. The same check on earlier databases of that run shows
that the tree already had it:

.. list-table::
   :header-rows: 1

   * - Database of full run 2
     - Parasitics
     - Worst clock slew, SS, func
   * - after the tree (4_cts.odb)
     - placement estimate
     - 509.9 ps at clkbuf_leaf_0_fe_clk/A, 28 fe_clk leaf inputs over 90 ps
   * - after global route (5_1_grt.odb)
     - global-route SPEF
     - 471.3 ps at the same pin, 31 clock pins over 90 ps
   * - final (6_final.odb)
     - extracted
     - 484.5 ps at the same pin, 30 clock pins over 90 ps

So a tree can be judged at the tree or at global route; ``make
check-clock-slew-grt`` now runs the clock-slew check on the global-route
database.

Trial 1: a buffer distance for the tree builder
-----------------------------------------------

``CTS_BUF_DISTANCE=60`` (``clock_tree_synthesis -distance_between_buffers
60``), full run 2's placement, eight threads, build folder of its own:

.. code-block:: text

   cts: repaired worst setup slack -55.1 ps, worst hold slack 13.1 ps
   [INFO RSZ-0032] Inserted 10297 hold buffers.
   grt: repaired worst setup slack 20.0 ps, worst hold slack 14.8 ps
   check-clock-slew: FAIL func at slow: 24602 clock pins, worst slew 389.7 ps at clkbuf_leaf_0_fe_clk/A, 62 over the limit of 90 ps

The builder still left the leaf buffers far from their driver: the worst
clock slew at global route fell from 471.3 to 389.7 ps and more pins went
over. Not taken.

Trial 2: repeaters on the long clock wires after the tree
---------------------------------------------------------

``repair_clock_nets -max_wire_length`` on full run 2's tree database, with
the placement estimate (one session each):

.. code-block:: text

   trial: after the tree (full run 2): fe_clk leaf inputs worst 509.9 ps at clkbuf_leaf_0_fe_clk/A, 28 over 90 ps
   -max_wire_length 60: [INFO RSZ-0048] Inserted 45 buffers in 22 nets.
   trial: fe_clk leaf inputs worst 121.0 ps at clkbuf_leaf_0_fe_clk/A, 17 over 90 ps
   -max_wire_length 35: [INFO RSZ-0048] Inserted 235 buffers in 128 nets.
   trial: fe_clk leaf inputs worst 49.4 ps at clkbuf_leaf_0_fe_clk/A, 0 over 90 ps

Trial 3: the repeaters in the tree stage
----------------------------------------

``repair_clock_nets -max_wire_length 35`` first in the post-tree script, ahead
of the SRAM clocks, the port register balancing and timing repair, with the
worst clock slew printed after each step (commit 4bd26c7), full run 2's
placement, eight threads, build folder of its own:

.. code-block:: text

   cts: clock slew after the tree: worst 509.9 ps at clkbuf_leaf_0_fe_clk/A, 36 clock pins over 90 ps
   [INFO RSZ-0048] Inserted 224 buffers in 125 nets.
   cts: clock slew after repeaters on the long clock wires: worst 52.5 ps at clkbuf_4_13_0_g_slice\[5\].u_slice\/u_fir\/pipe_clk/A, 0 clock pins over 90 ps
   cts: uplink port registers behind 1 delay stages, 3.6 ps from the fe_clk mean (slow 5.1, fast 2.2)
   cts: cleaned port registers on the tree, 5.2 ps from the fe_clk mean (slow 9.2, fast 1.2)
   cts: clock slew after the SRAM and port clocks: worst 79.0 ps at g_slice\[0\].u_slice/u_sram/u_macro_clock_buffer/A, 0 clock pins over 90 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11637 hold buffers.
   cts: repaired worst setup slack -77.3 ps, worst hold slack -105.9 ps

.. list-table::
   :header-rows: 1

   * - After the tree
     - Full run 2
     - Trial 3
   * - worst clock slew, placement estimate
     - 509.9 ps, 36 pins over 90 ps
     - 79.0 ps, none over
   * - fe_clk register mean arrival, SS
     - 398.1 ps
     - 468.3 ps
   * - SRAM clock lead at FF, last pick of each slice
     - 42.9 to 67.8 ps
     - 42.0 to 65.0 ps
   * - hold buffers; worst hold (flow margin 15 ps)
     - 10,419; +14.3 ps
     - 11,637; -105.9 ps, TNS -4.25 ns
   * - worst setup (flow constraints)
     - -96.4 ps, one scan input
     - -77.3 ps

The repeaters cure the clock slew, but hold repair no longer converges: it
stays at -106.4 ps on ``u_uplink_fifo/g_rd_pointer_sync[2].u_sync/stage_q[0]``'s
scan input, a chain link into a synchronizer's first stage, through 11,637
buffers. Not taken: the tree stage is as in full run 2.

The worst setup and hold endpoints after the tree are both scan inputs, which
the flow times at one core period until global route, where they get ten
(the shift period), so hold buffers on scan links could not be placed there
without breaking setup. Global route was then started on this trial's tree
database (eight threads, the same build folder) and stopped after 32 minutes,
in hold repair, when the session's window closed:

.. code-block:: text

   Total          6392943       1092098           17.08%             0 /  0 /  0
   [INFO RSZ-0094] Found 315 endpoints with setup violations.
   [INFO RSZ-0046] Found 1754 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -103.567 | -4122.273 | u_uplink_fifo/g_rd_pointer_sync[2].u_sync/stage_q[0]$_DFF_P_/SI
        1760 |       0 |    1936 |            0 |    +0.6% | -25.277 | -442.031 | u_front/u_interp/early_step1[44]$_DFFE_PP_/SI

No overflow, and hold at global route was converging (from -103.6 to -25.3 ps
in 1,936 buffers, against 1,672 buffers in all in full run 2) when it was
stopped. The clock slew at global route was not measured. Running this trial
through global route, with the clock-slew check there, is the next step.

Trial 4: repeaters on the fe_clk tree alone
-------------------------------------------

Full run 3 (runs/full3.rst) took the repeaters into the tree stage and cured
the slew, but the core_clk branches lost their balance: a setup miss of
-46.8 ps behind three repeaters and a core_clk port skew of 61.8 ps. Full run
2, without repeaters, had no core_clk clock pin over the limit once
extracted. This trial, on full run 3's placement (eight threads, a build
folder of its own), printed each tree's worst slew and tried to keep the
repeaters off the core_clk tree:

.. code-block:: text

   cts: clock slew after the tree, core_clk: worst 146.9 ps at clkbuf_0_core_clk/A, 18 clock pins over 90 ps
   cts: clock slew after the tree, fe_clk: worst 244.5 ps at clkbuf_leaf_1_fe_clk/A, 28 clock pins over 90 ps

- core_clk tree nets marked dont_touch around ``repair_clock_nets``: it stops
  at the first of them (``RSZ-3006 Failed to insert buffer before loads for
  net delaynet_28_core_clk``) instead of passing over it.
- core_clk deleted as a clock ahead of ``repair_clock_nets``: 46 buffers in
  17 fe_clk nets, then OpenROAD ended with ``ORD-2018 Pin is not ITerm or
  BTerm or modITerm`` (an uncaught exception).

Neither is taken; the tree stage stays that of full run 3. The next attempt
is to place repeaters on the long fe_clk nets with ``insert_buffer`` by
script, as flow/eco.tcl does on the routed database, and to leave the
core_clk tree as the builder balanced it.
