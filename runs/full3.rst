Full run 3: clock repeaters, kept registers and the pacer fix
=============================================================

``SIGNOFF_ARGS=--record make signoff NUM_CORES=8 ROUTE_CORES=12`` from an empty
build folder, at the content of commit 89ffb53, in one go (3 h 13 min to the end
of the own checks). The sign-off run was then repeated on the same layout with
the pending list brought up to date (below).

.. image:: full3_final.png

*The final layout, routing layers M1 to M7 and cells (layout_picture.tcl on
6_final.odb of this run).*

Changes since full run 2
------------------------

- Synthesis keeps state registers in their written encoding and keeps every
  register copy that the RTL marks (* keep *). Full run 2's netlist had
  re-encoded two-bit counters and state registers one-hot and merged the
  eight slice reset copies, so 11,578 registers failed the RTL comparison.
  The comparison passed on a synthesized netlist with these settings alone
  (``signoff run --only rtl``, 783 s) before this run started.
- The pacer's ready look-ahead (design review N7), found by a new bench check.
- The tree stage puts repeaters on clock wires longer than 35 um
  (``repair_clock_nets``), gives each front-end port group a BUFx24, times
  the reset ports' hold and the scan inputs' ten-period setup from the tree
  on (they came at global route before).
- Global route repairs slew with a 25% margin.
- The layer table's near-neighbour weight is 0.56 (``make calibrate-rc``
  gives 0.559 on full run 2).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 264, 164 and 818 s
     - 126,293 cells (19,781 flops), 491.616 x 98.280 um, 51.79% at the
       start; worst setup -36.9 ps at placement (flow constraints)
   * - clock tree with scan stitching
     - 1,127 s
     - clock slew 244.5 ps after the builder, 75.8 ps after 245 repeaters,
       85.1 ps after the SRAM and port clocks (placement estimate); SRAM
       leads 41.8 to 54.2 ps; port groups within 3.1 ps of their means;
       8,291 hold buffers; setup +2.2 ps, hold +13.6 ps
   * - global route
     - 1,653 s
     - no overflow (17.17% of the resources); 1,525 hold buffers; setup
       +14.9 ps, hold +14.5 ps; clock slew 89.6 ps
       (``make check-clock-slew-grt``)
   * - detailed route (12 threads)
     - 4,187 s
     - violations by iteration 37,184, 4,168, 2,590, 58, 1, 1, 0; 636,460 um
       of wire, 1.32 million vias; peak memory 44.9 GB
   * - final report and GDS
     - 1,127 and 15 s
     - flow constraints: setup -46.8 ps, no slew violation

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL gokyo_clic (not signed off): 25 passed; failed: electrical; open: slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   13 of 14 items passed, 459 s
           fail pending/*: nothing fails under the pending row gokyo_clic:electrical: remove the row

The electrical check passed on its own items (worst slew 306.3 ps against
320 ps at SS); only its stale pending row failed. The RTL comparison passed:
19,222 of 19,224 registers proved, the other two over 20,000 random cycles,
and no difference in 64 random runs. Repeated with the pending list cut to
the real misses (``signoff run ... --record --out build/signoff_run3b``, the same
figures written to runs/signoff.csv):

.. code-block:: text

   SIGNOFF OPEN gokyo_clic (not signed off): 26 passed; open: slack, clocks; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, func setup at SS
     - -46.8 ps, 22 endpoints, -0.387 ns in all
     - ``u_front/u_pacer/window_start`` to ``slot_value``: the launching
       register's clock passes three of the repeaters that the tree stage put
       on a long clock wire and arrives about 170 ps after the capturing
       register's (flow report). Setup was +14.9 ps at global route.
   * - slack, shift setup at SS
     - -117.3 ps
     - ``core_rst_n`` into the first stage of the cleaned FIFO's write reset
       synchronizer, against the 1 ns crossing bound. The flow bounds the
       reset ports by 2 ns, and hold repair on the same port net added delay.
   * - clocks, core_clk port skew at SS
     - 61.8 ps against 50 ps, one register
       (``g_slice[4].u_slice/u_lms/newer_value[3]``, 62 ps early)
     - the repeaters after the tree left the core_clk branches unbalanced
       (44.6 ps at TT and 34.9 ps at FF pass)

Closed since full run 2: slew (86 pins over, now none), clock slew at TT at the
registers (56.3 ps against 60), the shift-mode hold at the core reset
synchronizer (-27.2 ps; the worst hold is now +6.0 ps at FF in both modes,
elsewhere), the scan input's functional setup, and the RTL comparison.

Figures: power 101.7 mW at TT on the workload; IR drop 1.41% on VDD and 1.60%
on VSS; DRC 0; 134,510 signal nets, no open or short; mutants 29 of 30 and 15
of 20; placed cell area 19,451 um2 (55.1% after placement).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the final layout
     - Bad input
   * - reset check
     - passes: 3,432 core edges, no unknown output
     - refused
   * - scan shift
     - passes: 8 chains (730, 2,633, 2,629, 2,627, 2,625, 2,625, 2,625,
       2,638 flops)
     - refused: a chain cut
   * - layout
     - passes: 5.002:1, 51.79% start, 55.12% after placement, SLVT 0%,
       19,132 of 19,132 scan flops on chains
     - refused
   * - clock slew (SDC limit 90 ps)
     - passes: worst 85.7 ps at SS, at the slice 0 SRAM's clock buffer
       (64.2 ps at TT, 65.9 ps at FF)
     - refused: a 20 ps limit
   * - front-end port balance (30 ps)
     - passes: uplink and cleaned groups within 7.5 ps of their means at
       the slow and fast corners
     - refused: a 1 ps limit
   * - capacitance
     - fails: 5,385 of 7,792 nets over 20 um (69.1%) within 15%, 90% needed
     - refused: parasitics 25% high, 24.4%
   * - margins
     - fails: against the shift-mode -117.3 ps, tree, global route and
       route lose 119.5, 132.2 and 70.5 ps (margins 60, 40, 25); against the
       functional -46.8 ps only global route is over (61.7 ps)
     - refused

What follows
------------

The repeaters on the long clock wires cured the slew but moved the core_clk
arrivals, which the tree builder had balanced: the setup miss and the port
skew both come from them. The next tree should keep its wires short when it
is built rather than after. The flow should hold the reset ports to the
reset synchronizers' first stages by the 1 ns crossing bound, as the shift
mode does.
