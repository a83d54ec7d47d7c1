Full run 2: the first complete sign-off run
===========================================

``make signoff NUM_CORES=8 ROUTE_CORES=12`` on a clean clone of commit 978b359,
from synthesis to GDS, then ``signoff run signoff/gokyo_clic.toml`` (both modes,
SS, TT and FF) and the project's own checks (scripts/signoff.sh). It ran
through in one go, in 3 h 30 min. The stages up to global route gave the same
keys and figures as full run 1 with chains by clock branch (commit 3c68a99).

.. image:: full2_final.png

*The final layout, routing layers M1 to M7 and cells, the SRAM row along the
south edge (layout_picture.tcl on 6_final.odb of this run).*

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 251, 160 and 929 s
     - 126,220 cells, 491.616 x 98.280 um, 51.83% at the start
   * - clock tree with scan stitching
     - 1,200 s
     - 10,419 hold buffers; worst hold +14.3 ps (flow margin 15 ps)
   * - global route
     - 2,014 s
     - no overflow; setup +20.3 ps, hold +14.5 ps, 1,672 more hold buffers
   * - detailed route (12 threads)
     - 4,563 s
     - violations by iteration 36,975, 4,180, 2,381, 69, 8, 8, 0; 630,550 um
       of wire, 1.31 million vias; peak memory 44.6 GB
   * - final report and GDS
     - 794 and 15 s
     - flow constraints: setup +2.9 ps, hold +5.5 ps; 86 pins over the slew
       limit
   * - sign-off run
     - 1,891 s
     - SIGNOFF FAIL, see below

Detailed routing peaked at 44.6 GB of the machine's 48 GB with the C
library's allocator: the router keeps a whole batch of workers (a quarter of
the die) in memory. A trial on the global-route database of the same design
with jemalloc preloaded came back to 7.8 GB between batches, with the same
peak of about 27 GB at seven threads. A swap file was added to the machine
during this run as a guard; it was not used.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL gokyo_clic (not signed off): 8 passed; failed: gatesim, equiv, structure,
   crossings, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc,
   goals; open: rtl, slack, clocks, electrical, record

Of the failed checks, all but ``sdc`` failed only because their pending row
from full run 1 no longer had anything under it: the checks themselves passed.
Their rows are removed. What failed or stayed open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, and what follows
   * - sdc
     - scan_in and scan_out had no port budget in the sign-off configuration
     - [[timing.port]] entries added: 0.5 ns in the functional mode, 2 ns in
       shift, as the constraints give
   * - electrical
     - 86 pins over Liberty's 320 ps slew limit at SS, 72 at TT and FF;
       worst 484.5 ps at ``clkbuf_leaf_0_fe_clk/A``
     - three fe_clk trunk nets of 191 to 231 um of wire, mostly on M4 at
       minimum width, each reaching a group of leaf buffers (19, 3 and 6)
       about 150 um from its driver; one 63-load signal net
       in ``u_front`` at 430 ps; ten signal pins within 37 ps of the limit
   * - slack
     - func setup -7.9 ps at SS; shift setup -1.793 ns; shift hold -27.2 ps
       at FF
     - ``scan_in[1]`` to a scan input in slice 0 within the 0.5 ns port
       budget; a reset port (2 ns after the shift clock) into the other
       clock's reset synchronizer held to the 1 ns crossing bound, now
       bounded by one shift period in the shift constraints; ``core_rst_n``
       into the first stage of the core reset synchronizer, whose clock
       comes 27 ps after the ports' reference register at FF
   * - clocks
     - 62.3 ps of slew at TT (limit 60) at 8 of the 69 cleaned port
       registers
     - one BUFx12 drives all 69
   * - rtl
     - 11,578 of 18,984 registers' next states differ from the RTL; 268 RTL
       registers and 239 netlist registers without a partner
     - not yet diagnosed; the bench passes on the final netlist (gatesim),
       and the final netlist is proved equal to the synthesized one (equiv)
   * - record
     - no runs/signoff.csv
     - to be recorded once a complete run has the ECO in

Figures of the sign-off run (report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - -7.9 / +67.3 / +117.4 ps
   * - hold slack, func, SS / TT / FF
     - +24.1 / +19.4 / +5.5 ps (the SRAM pins included, so review item
       R12 holds at FF in sign-off)
   * - core_clk latency at SS
     - 391 ps
   * - port register skew
     - 81.7 ps (the check on each group's distance from the mean passed)
   * - power at TT, workload
     - 101.1 mW (46.7 mW of it the SRAMs' stated 3 mW each and their
       Liberty figures, an estimate)
   * - static IR drop
     - 1.60% (11.2 mV), limit 2.5%
   * - DRC
     - 0 violations on 100 of the die's 500 windows; 55,505 markers in 16
       rules that stock blocks break too, not judged
   * - placed cells, cell area, utilization
     - 133,399; 19,312 um2; 54.8%
   * - mutants
     - 86.7% of 30, 70.0% of 20 in control logic (survivors in the report)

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
   * - scan shift (Verilator, 6_final.v)
     - passes: 8 chains, each with its traced length (730, 2,637, 2,631,
       2,629, 2,633, 2,629, 2,629, 2,642) and polarity
     - refused: chain 3 cut
   * - layout (floorplan, chains, SLVT)
     - passes: 5.002:1, 51.83% start, 54.82% final, macros R0 on their
       pitch, 19,160 of 19,160 flops on chains, SLVT 0%
     - refused: a chain cut, 74% SLVT
   * - clock slew (SDC limit 90 ps)
     - fails: 30 clock pins over at SS, worst 484.5 ps; 28 at TT and FF
       (536.9 ps at FF)
     - refused: a 20 ps limit
   * - capacitance
     - failed to run in the sign-off script: the Tcl binding gave no wire
       length. With the lengths read through the Python binding (commit
       d932505), on this run's files: 4,902 of 7,703 nets over 20 um
       (63.6%) within 15%, 90% needed; global route over extracted, median
       0.953, 5th percentile 0.779, 95th 1.471
     - refused: global-route parasitics 25% high, 39.4% within 15%
   * - margins
     - fails: every stage measured against -1.793 ns, the shift-mode reset
       crossing; against the functional -7.9 ps, the route stage's 2.9 ps
       would lose 10.8 ps, within its 25 ps margin
     - refused: placement raised 200 ps

ECO
---

A scripted stage, ``eco`` (flow/eco.tcl), was written to mend these misses on
the routed database: repeaters on clock wires whose loads see more than the
90 ps clock-path limit, a larger buffer where register clock pins are slow,
repair_design and setup repair on extracted parasitics with the sign-off
constraints, delay buffers ahead of the port reset synchronizers' first
stages, legalization with the rest locked, and global and detailed routing
of the nets touched. Its first trial on this run's routed database did not
complete (runs/eco1.rst), so the stage stands outside the chain to the final
stage.

After this run the shift constraints bound the reset ports' crossings by one
shift period and the sign-off configuration gives the scan ports their
budgets; the sign-off run was repeated on this run's layout with them
(runs/full2b.rst).
