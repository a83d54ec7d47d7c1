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
database, and the tree stage prints the worst clock slew.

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

The tree stage now runs ``repair_clock_nets -max_wire_length 35`` first in
its post-tree script, ahead of the SRAM clocks, the port register balancing
and timing repair, which then see the final tree.
