Full run 6: detailed route with jemalloc, the closing run
=========================================================

``SIGNOFF_ARGS=--record make signoff NUM_CORES=8`` (detailed route at its
default of 8 threads) in a fresh clone of commit cb7a184 with an empty build
folder, started 04:20 on 2026-12-26. Its sign-off run ended at 08:04 after
1,491 s. The sign-off run wrote runs/signoff.csv, which equals the one of full run 5, and
the same ``make signoff`` built the hand-off views.

.. image:: full6_final.png

*The final layout (layout_picture.tcl on 6_final.odb of this run).*

Changes since full run 5
------------------------

- The route and ECO stages run with jemalloc preloaded
  (runs/route_memory.rst). Nothing else in the flow's inputs changed, apart
  from comments in flow/clock_leaves.tcl, which re-keyed the tree stage.

The ECO stage of this commit is the swap-only one. Its routing of new wires
(runs/eco4.rst) came in later commits; with nothing to fix, as here, that
stage copies its input in both forms.

Result
------

The run repeats full run 5 exactly. The routed and filled database
(5_3_fillcell.odb), the final DEF and the final netlist are byte for byte the
same as full run 5's, and the final SPEF differs only in its date line. Every
sign-off figure of runs/signoff.csv is the same. The router's violations by
iteration were again 37,329, 4,199, 2,436, 59, 5, 5 and 0.

.. list-table:: Stage times, full run 5 against full run 6
   :header-rows: 1

   * - Stage
     - Full run 5, s
     - Full run 6, s
   * - synthesis, floorplan, placement
     - 219, 136, 723
     - 242, 129, 769
   * - clock tree, global route
     - 798, 1,580
     - 790, 1,531
   * - detailed route stage (route step)
     - 7,113 (6,894)
     - 6,700 (6,495)
   * - ECO; final report and GDS
     - 155; 1,103
     - 147; 1,128
   * - sign-off run
     - 1,499
     - 1,491

.. list-table:: Detailed route, 8 threads
   :header-rows: 1

   * - Figure
     - Full run 5 (C library allocator)
     - Full run 6 (jemalloc)
   * - peak memory of the route step (its log's ``Peak memory``)
     - 42.16 GB
     - 36.98 GB
   * - router's peak after the first pass, and at the end
     - 39.27 GB, 41.18 GB
     - 35.16 GB, 36.11 GB
   * - router's memory after the first pass
     - 37.26 GB
     - 3.68 GB
   * - route step, and the ``detailed_route`` command in it
     - 6,894 s, 6,635 s
     - 6,495 s, 6,259 s

The peak is now under about 38 GB, and the route step took 399 s less. Its peak
still comes from a batch of workers in the first pass and the next, which
hold a quarter of the die at once.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1179 s
   PASS  rtl          7 of 7 items passed, 1482 s
   SIGNOFF PASS gokyo_clic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Functional setup is +24.1 ps at SS, +161.1 at TT and +207.4 at FF; shift
setup +79.9, +276.6 and +385.3 ps; hold +9.9 ps at FF in both modes. The
core_clk port registers lie within 15.5 ps of their mean at SS, and the worst
register clock slew at TT is 29.7 ps. Power on the workload is 103.5 mW, and
the static drop 1.60% on VSS and 1.42% on VDD.

Own checks
----------

The own checks gave the same results as on full run 5: every step but the
capacitance check passed, which read 67.6% of 7,589 nets within 15%. The item
stays in signoff/pending.

Failed or not checked
---------------------

- The capacitance check, above.
- The SRAM clock lead of review item R12 is under 30 ps on six SRAMs, as on
  full run 5.
- While this run routed, ECO trials ran on the same machine. The machine's
  used memory reached 47.6 GB, and up to 5.2 GB of swap was in use. The route
  step's own peak above comes from its log.
- ``signoff run --release`` was not repeated on this build.
