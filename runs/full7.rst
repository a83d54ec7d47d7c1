Full run 7: the closing run on the ECO stage with rounds
=========================================================

``SIGNOFF_ARGS=--record make signoff NUM_CORES=8`` (detailed route at its
default of 8 threads) in a fresh clone of commit 67e099b with an empty build
folder, started 10:15 on 2026-12-26. Its sign-off run took 1,509 s. The
sign-off run wrote runs/signoff.csv, which equals the one of full runs 5 and
6, and the same ``make signoff`` built the hand-off views.

.. image:: full7_final.png

*The final layout (layout_picture.tcl on 6_final.odb of this run).*

Changes since full run 6
------------------------

- The ECO stage frees held nets and routes again in rounds (runs/eco5.rst).
  With nothing to fix, as here, the stage copies its input before it reaches
  that code. Nothing else in the flow's inputs changed.

Later commits change the ECO stage's rounds again (a check's violation spot is
blocked instead of the held net being freed, runs/eco5.rst) and add the
``GOKYO_ECO_SETUP_MARGIN`` test setting; with nothing to fix the stage takes
neither path.

Result
------

The run repeats full run 6. The final DEF, the final netlist and the
synthesized netlist are byte for byte the same as full run 6's, and every
sign-off figure of runs/signoff.csv is the same. The route stage's databases
(5_2_route.odb, 5_3_fillcell.odb) have the same size as full run 6's and
differ from them in 295 bytes; the DEF written from them is equal. The
router's violations by iteration were again 37,329, 4,199, 2,436, 59, 5, 5
and 0, and the ECO stage printed ``eco: nothing to fix``.

.. list-table:: Stage times, full run 6 against full run 7
   :header-rows: 1

   * - Stage
     - Full run 6, s
     - Full run 7, s
   * - synthesis, floorplan, placement
     - 242, 129, 769
     - 218, 138, 719
   * - clock tree, global route
     - 790, 1,531
     - 874, 1,647
   * - detailed route stage (route step)
     - 6,700 (6,495)
     - 6,773 (6,568)
   * - ECO; final report and GDS
     - 147; 1,128
     - 153; 1,112
   * - sign-off run
     - 1,491
     - 1,509

The route step peaked at 37.48 GB (its log's ``Peak memory``; full run 6:
36.98 GB), and the router's own peak was 36.60 GB. While it routed, ECO
chain trial 16 shared the machine until a memory guard stopped it at 2.5 GB
available (runs/eco5.rst); the later stages shared it with ECO trials 17 to
19 and a clean-clone CI run.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 392 s
   PASS  clocks       16 of 16 items passed, 985 s
   PASS  drc          3 of 3 items passed, 1200 s
   PASS  rtl          7 of 7 items passed, 1500 s
   SIGNOFF PASS gokyo_clic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Functional setup is +24.1 ps at SS, +161.1 at TT and +207.4 at FF; shift
setup +79.9, +276.6 and +385.3 ps; hold +9.9 ps at FF in both modes. The
core_clk port registers lie within 15.5 ps of their mean at SS, and the worst
register clock slew at TT is 29.7 ps. Power on the workload is 103.5 mW, and
the static drop 1.60% on VSS and 1.42% on VDD.

Own checks
----------

The own checks gave the same results as on full runs 5 and 6: 15 of 16
steps passed, and the capacitance check failed at 5,133 of 7,589 nets
(67.6%) within 15%. Each bad-input case failed as it should. The item stays
in signoff/pending.

Failed or not checked
---------------------

- The capacitance check, above.
- The SRAM clock lead of review item R12 is under 30 ps on six SRAMs, as on
  full runs 5 and 6.
- ``signoff run --release`` was not repeated on this build.
