Full run 11: the repaired RTL in the die of the RTL freeze
==========================================================

``SIGNOFF_ARGS=--record make signoff NUM_CORES=8`` in a fresh clone of commit
26a6289 with an empty build folder, started 16:13 on 2026-12-28. The clone
was moved forward to commit d7220b7 during the clock tree stage and to
732992e at the start of detailed routing. Between 26a6289 and 732992e only ``flow/eco.tcl`` changes among
the stage inputs, and the ECO stage started after both moves. The sign-off
script of 732992e ran the sign-off command, the hand-off views and the
project's own checks.

.. image:: full11_final.png

*The final layout (layout_picture.tcl on 6_final.odb of this run).*

Changes since full run 10
-------------------------

- The floorplan keeps the die of the RTL freeze, 491.616 x 98.280 um
  (``FROZEN_DIE``). The repaired netlist fills 52.52% of its core at the
  start, and ``make check-floorplan`` fails on any other outline.
- The ECO stage buffers each hold endpoint that ``repair_timing`` leaves under
  its target on the extraction (run record "Full run 10").
- The sign-off script runs the checks that read only the layout beside the
  sign-off command.

Result
------

The sign-off command gave SIGNOFF PASS with 28 checks, the five goals among
them:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 614 s
   PASS  drc          3 of 3 items passed, 1727 s
   PASS  rtl          7 of 7 items passed, 2140 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS gokyo_clic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO stage found nothing to fix in either mode (``eco: result, func mode:
worst setup 45.7 ps, worst hold 8.1 ps``), so the new hold endpoint repair
did not act in this run. The router's violations by iteration were 36,926,
3,964, 2,280, 48, 6, 6 and 0. Global route left no overflow (16.64% of the
resources).

Of the project's own checks, two failed, both listed misses in
signoff/pending:

.. code-block:: text

   check-capacitance: FAIL 6830 of 7863 (86.9%) within 15%, at least 90% needed
   loop-latency: FAIL 200 results, min 33, max 126 core cycles from the discriminator to the window of the new phase, bound 8

Every other own check passed, among them the hold floor, the hold buffer
count and the release 1.2 targets:

.. code-block:: text

   check-margins: ok   hold floor func: extracted 8.1 ps at FF, floor 6.0 ps
   hold-count: ok   3357 hold buffers in 6_final, limit 4089
   check-targets: ok   standard-cell area 18,440.08 um2, limit 18,960.00 um2
   check-targets: ok   power with each of 8 SRAMs once at 3 mW 73.49 mW, limit 80.00 mW
   check-floorplan: ok   outline against the die of the RTL freeze, 491.616 x 98.280 um
   signoff: handoff: PASS in 1902 s
   signoff: 21 passed, 2 failed

``signoff run signoff/gokyo_clic.toml -j 6 --release --out
build/signoff_release`` on the same build, started beside the hand-off views,
gave ``SIGNOFF PASS gokyo_clic: 29 passed``, the record of runs/signoff.csv
(20 of 20 items) among them.

The complete ``make signoff`` took 5 hours 22 minutes: 4 hours 11 minutes to
the final layout, 36 minutes in the sign-off command with the layout checks
beside it, and 35 minutes in the hand-off views and their bad inputs.

.. list-table:: Full run 9 against full run 11 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Full run 9 (release 1.2)
     - Full run 11
   * - die
     - 491.616 x 98.280 um
     - 491.616 x 98.280 um
   * - cells synthesized, final; standard-cell area; final utilization
     - 126,285, 122,496; 17,959 um2; 51.86%
     - 128,694, 126,349; 18,440 um2; 52.91%
   * - hold buffers in the database after the tree, after global route, final (``make hold-count``)
     - 2,163, 2,553, 2,553
     - 2,823, 3,357, 3,357 (the stage logs report 1,934 and 484)
   * - func setup SS, TT, FF
     - +18.4, +126.3, +177.9 ps
     - +45.7, +191.4, +229.4 ps
   * - shift setup SS (the reset crossing)
     - +66.1 ps
     - +150.2 ps
   * - hold SS, TT, FF, both modes
     - +31.3, +18.6, +9.8 ps
     - +30.7, +17.4, +8.1 ps
   * - register clock slew at TT; clock-pin slew at SS, TT, FF
     - 42.2; 85.0, 62.6, 63.2 ps
     - 52.6; 85.5, 71.2, 74.8 ps
   * - core_clk port register skew at SS, TT, FF (func); fe_clk at SS
     - 29.1, 20.5, 15.9; 12.1 ps
     - 27.1, 18.4, 15.1; 21.0 ps
   * - power at TT: clock network, registers, other logic; total with each SRAM once
     - 10.93, 15.96, 21.05; 71.94 mW
     - 11.90, 16.26, 21.32; 73.49 mW
   * - power given to the drop analysis (``power_mw``); static IR drop VSS, VDD
     - 94.66 mW; 1.60%, 1.41%
     - 96.21 mW; 1.60%, 1.41%
   * - nets over 20 um within 15% (``make check-capacitance``)
     - 86.9% of 7,448
     - 86.9% of 7,863
   * - global route; detailed route
     - 1,544 s; 5,838 s, 37.4 GB
     - 2,221 s; 7,424 s, 38.1 GB

The cell count and area grew with the seven repairs (the pacer's windows and
late range, the correlator's two-lane peak search, the tracker's enable
loads). Setup at SS improved by 27 ps. Hold at FF fell to +8.1 ps, still over
the 6 ps floor. The final hold buffers rose by 804 against full run 9, within
the limit of 4,089.

The three ``u_fe_reset`` synchronizer flops take their fe_clk 40 ps after
the other fe_clk registers at SS (port skew 65.0 ps in the shift mode against
the limit of 500). Sign-off passes, and this was not looked into further.

Not run on this layout: ``make eco-shift-bad`` (its cases are made for full
run 8's database), and ``make stage-loss``.
