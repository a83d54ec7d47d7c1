Full run 10: the repaired RTL, outside the frozen die
=====================================================

``SIGNOFF_ARGS=--record make signoff NUM_CORES=8`` in a fresh clone of commit
1bfc352 with an empty build folder, started 08:58 on 2026-12-28. The first
clock tree stage stopped in the scan-order trace (``cts.tcl, 90 scan order:
u_front/u_issue/ul_bus[19]$_SDFFE_PP0P_ is clocked from '', not core_clk``),
because the trace gave up after 16 drivers. The clone was moved forward to
commit 1b06ba5, which raises the limit to 64, and ``make signoff`` ran again
from the tree stage. Every stage then ran to GDS, and the sign-off step ran
to its end.

.. image:: full10_final.png

*The final layout (layout_picture.tcl on 6_final.odb of this run).*

Result
------

The sign-off command failed one goal, and the project's margin check failed
the hold floor:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/max: 48838 (at most 48322)
   SIGNOFF FAIL gokyo_clic (not signed off): 27 passed; failed: goals
   check-margins: FAIL hold floor func: extracted 5.9 ps at FF, floor 6.0 ps
   check-margins: FAIL hold floor shift: extracted 5.9 ps at FF, floor 6.0 ps

Every other item of the sign-off command passed: setup +48.3 ps at SS (func),
hold +5.9 ps at FF, DRC, LVS, IR drop, the bench on the final netlist and the
mutants. Of the project's own checks, capacitance (86.5% of 7,917 nets within
15%) and loop-latency (33 to 126 core cycles) failed as listed misses, and
the rest passed, among them 3,951 hold buffers (limit 4,089), standard-cell
area 18,531.78 um2 and power 74.07 mW with each SRAM once.

Cause and fix
-------------

**Die.** The floorplan script solved the die again from the repaired
netlist (18,427.6 um2 of cells with scan flops, 5,617.9 um2 of SRAMs) and
made it two rows taller and six columns wider (494.208 x 98.820 um). The die is
fixed at RTL freeze. Commit 26a6289 gives the frozen die to the script
(``FROZEN_DIE``) and makes ``make check-floorplan`` fail on any other outline.
The repaired netlist fills 52.52% of the frozen core. The new check, run on
this run's placed database, refuses it:

.. code-block:: text

   check-floorplan: FAIL outline against the die of the RTL freeze, 491.616 x 98.280 um
   check-floorplan: 1 failed

**Hold floor.** The ECO stage found one endpoint under its 7 ps target on its
extraction, and ``repair_timing -hold`` read it at 8.4 ps on its own estimates
and changed nothing:

.. code-block:: text

   eco: func, check 1, 5_3_fillcell.odb extracted: worst setup 48.3 ps, worst hold 5.9 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   5.919 |   0.000 | g_slice[1].u_slice/u_fir/job_taps[113]$_DFF_P_/D
       final |       0 |       0 |            0 |    +0.0% |   8.419 |   0.000 | g_slice[1].u_slice/u_fir/job_taps[100]$_DFF_P_/D
   eco: shift, check 1, the repairs changed no cell

The ECO stage now lists the endpoints under the target on the extraction
before it repairs, and after ``repair_timing`` puts a ``BUFx2`` at the pin of
each whose driver is unchanged and whose setup slack has room. The stage ran
again on this run's routed database with that change:

.. code-block:: text

   eco: func, check 1, 1 hold endpoints under 7 ps on the extraction
   eco:   hold endpoint g_slice[1].u_slice/u_fir/job_taps[113]$_DFF_P_/D (5.9 ps, setup 797.6 ps): buffer eco_hold_116203
   eco: func, check 2, func1.odb extracted: worst setup 48.3 ps, worst hold 8.4 ps, 0 slew and 0 capacitance violations
   eco: result, shift mode: worst setup 159.3 ps, worst hold 8.4 ps, 0 slew and 0 capacitance violations, 0 clock nets over the slew limit
   eco: 5_4_eco.odb written after 1 repair

The stage took 705 s. Finish and sign-off were not run again on that
database.

Both fixes go into full run 11, from synthesis, since the die changes the
floorplan and every stage after it.

.. list-table:: Full run 9 against full run 10 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Full run 9
     - Full run 10
   * - die
     - 491.616 x 98.280 um
     - 494.208 x 98.820 um
   * - cells synthesized; standard-cell area
     - 126,285; 17,959 um2
     - 128,690; 18,532 um2
   * - hold buffers, final (``make hold-count``)
     - 2,553
     - 3,951
   * - func setup SS, TT, FF
     - +18.4, +126.3, +177.9 ps
     - +48.3, +169.2, +205.7 ps
   * - hold SS, TT, FF (func)
     - +31.3, +18.6, +9.8 ps
     - +29.9, +17.9, +5.9 ps
   * - power with each SRAM once (``make check-targets``)
     - 71.94 mW
     - 74.07 mW
   * - detailed route
     - n/a
     - 2 h 7 min, 38.3 GB, 37,083 violations in the first pass, 0 after the seventh

Not checked: the layout of this run was not handed off to integration, and
its figures stand for no release.
