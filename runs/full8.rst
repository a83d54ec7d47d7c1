Full run 8: the closing run of release 1.1
==========================================

``SIGNOFF_ARGS=--record make signoff NUM_CORES=8`` in a fresh clone of commit
fac35d4 with an empty build folder, started 02:27 on 2026-12-27. It is the
first complete run whose global-route stage writes its parasitics from the
project's capacitance model (runs/grt_capacitance.rst) and repairs on them.
The same ``make signoff`` ran the sign-off command, built the hand-off views
(runs/handoff_views.rst) and ran the project's own checks.
``signoff run --release`` followed on the same build.

.. image:: full8_final.png

*The final layout (layout_picture.tcl on 6_final.odb of this run).*

Changes since full run 7
------------------------

- The global-route stage writes the model's SPEF for both corners, requires
  every loaded net to carry it, repairs setup and hold on it, and writes it
  again after the last incremental route. The stage reports,
  ``make check-clock-slew-grt`` and ``make check-capacitance`` read it.
- The margin table's floorplan row is ``none``, with its reason.
- The hand-off views carry the block's derates, the constraints stand alone,
  and the power table counts each SRAM once (runs/handoff_views.rst).
- The ECO stage pins every session to four threads (runs/eco6.rst).

Synthesis, the floorplan, placement and the clock tree repeat full run 7: the
placed and tree databases have the same digests (3_5_place_dp 92b4fa8d,
4_1_cts 1d6a98cb).

Result
------

The global-route stage with the model resized 438 cells for setup and added
1,768 hold buffers (full run 7: 774 and 1,421). The router's violations by
iteration were 37,188, 4,233, 2,508, 31, 1, 1, 4 and 0, and the ECO stage
printed ``eco: nothing to fix``:

.. code-block:: text

   eco: routed, extracted: worst setup 31.7 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: nothing to fix, 5_4_eco.odb is a copy of 5_3_fillcell.odb

The global-route stage's model SPEF, the final netlist and the final DEF equal
those of the model trial that was routed from full run 7's tree database
(build/dev/grtm2 in runs/grt_capacitance.rst), and its extraction differs
only in the date line. The trial's figures therefore repeat here, now with
the complete sign-off run and the own checks.

The capacitance check, on global and detailed routes that the model was not
fitted on. The placement and the clock tree are full run 7's, the run that the
model was fitted on:

.. code-block:: text

   check-capacitance: 7598 nets over 20 um compared, 0 not in both files
   check-capacitance: global route over extracted, median 1.001, 5% 0.839, 95% 1.180
   check-capacitance: FAIL 6609 of 7598 (87.0%) within 15%, at least 90% needed

By cause (``make cap-breakdown`` and ``make model-breakdown`` on this run),
neighbour density that the gcells do not predict puts 810 of the 989
out-of-band nets out, the global route's length and layers 131, the rest of
the fit 48, and the model's pin and via terms none. The layer table's
estimate, which the stage keeps beside the model, gives 67.5% on the same
layout.

.. list-table:: Full run 7 against full run 8 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Full run 7
     - Full run 8
   * - nets over 20 um within 15% (``make check-capacitance``)
     - 67.6% of 7,589 (layer table)
     - 87.0% of 7,598 (model)
   * - out-of-band nets by cause
     - 2,456: neighbour density 1,374, pin stubs 646, layer table 353,
       other 83
     - 989: neighbour density 810, length and layers 131, other 48, pin
       and via terms 0
   * - func setup SS, TT, FF (TNS 0 at each)
     - +24.1, +161.1, +207.4 ps
     - +33.3, +167.8, +205.7 ps
   * - shift setup SS, TT, FF (TNS 0 at each)
     - +79.9, +276.6, +385.3 ps
     - +39.3, +250.1, +363.3 ps
   * - hold SS, TT, FF, both modes (TNS 0 at each)
     - +29.9, +19.8, +9.9 ps
     - +19.2, +14.3, +10.0 ps
   * - stage loss to sign-off, func (place, cts, grt, route; ``make check-margins``)
     - -61.0, -28.9, 1.8, 0.0 ps
     - -70.2, -38.1, -2.0, 0.0 ps
   * - stage loss to sign-off, shift (cts, grt, route)
     - -55.7, -29.1, 0.0 ps
     - -15.1, 13.8, 0.0 ps
   * - core_clk port register skew at SS (func), port skew figure
     - 15.5, 28.8 ps
     - 16.1, 28.9 ps
   * - fe_clk port register skew at SS (func)
     - 18.1 ps
     - 18.0 ps
   * - register clock slew at TT; clock-pin slew at SS, TT, FF (``make check-clock-slew``)
     - 29.7; 86.3, 74.3, 77.8 ps
     - 29.6; 86.2, 74.3, 77.9 ps
   * - hold buffers, tree and global-route stages
     - 5,742 and 1,421
     - 5,742 and 1,768
   * - cells synthesized, placed; cell area
     - 126,285, 129,647; 19,130 um2
     - 126,285, 129,957; 19,151 um2
   * - power at TT, each SRAM once; given to the drop analysis
     - 80.8, 103.5 mW
     - 80.8, 103.5 mW
   * - static IR drop, VSS and VDD
     - 1.60%, 1.42%
     - 1.60%, 1.42%
   * - route step, peak memory
     - 6,568 s, 37.48 GB
     - 8,056 s, 38.37 GB

The functional mode gained 9.2 ps at SS. The shift mode's reset crossing from
``core_rst_n`` lost 40.6 ps, because the model puts that long wire 13.8 ps
faster than the extraction (runs/grt_capacitance.rst). Hold at FF is unchanged at about 10 ps, with 347 more hold
buffers from the global-route stage, since the model gives short nets less
capacitance than the layer table did.


Stage times
-----------

.. list-table:: Stage times, full run 7 against full run 8
   :header-rows: 1

   * - Stage
     - Full run 7, s
     - Full run 8, s
   * - synthesis, floorplan, placement
     - 218, 138, 719
     - 223, 138, 742
   * - clock tree, global route
     - 874, 1,647
     - 908, 2,698
   * - detailed route stage (route step)
     - 6,773 (6,568)
     - 8,281 (8,056)
   * - ECO; final report and GDS
     - 153; 1,112
     - 198; 1,414
   * - sign-off run; hand-off views
     - 1,509; 169
     - 2,002; 1,927

The global-route stage now writes OpenROAD's estimate four times and the
model's SPEF twice. The hand-off views now time every arc on the flat block
and on each model (runs/handoff_views.rst). The route step peaked at 38.37 GB
(full run 7: 37.48 GB). The same layout had routed in 7,055 s in the model
trial; during this run's detailed route only small sessions shared the
machine.

``signoff run signoff/gokyo_clic.toml -j 8 --release --out
build/signoff_release`` then ran on the same build and clone in 1,888 s, beside
the hand-off step.


Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 509 s
   PASS  clocks       16 of 16 items passed, 939 s
   PASS  drc          3 of 3 items passed, 1520 s
   PASS  rtl          7 of 7 items passed, 1991 s
   SIGNOFF PASS gokyo_clic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--release``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gokyo_clic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Functional setup is +33.3 ps at SS, +167.8 at TT and +205.7 at FF; shift
setup +39.3, +250.1 and +363.3 ps; hold +10.0 ps at FF in both modes. The
core_clk port registers lie within 16.1 ps of their mean at SS, and the worst
register clock slew at TT is 29.6 ps. Power on the workload is 103.5 mW as
the drop analysis counts it, and 80.8 mW with each SRAM counted once (the
hand-off's power table); the static drop is 1.60% on VSS and 1.42% on VDD.

Own checks
----------

``scripts/signoff.sh`` ran every own check after the sign-off run. Of its 18 steps, 17 passed.
The capacitance check failed at 87.0%, and every bad-input case failed as it
should, the global-route parasitics case among them. The item stays in
signoff/pending with full run 8's figure.

.. code-block:: text

   signoff: handoff: PASS in 1927 s
   signoff: handoff-bad-input: PASS in 250 s
   signoff: scan-shift: PASS in 226 s
   signoff: capacitance: FAIL in 8 s
   signoff: grt-parasitics-bad-input: PASS in 280 s
   signoff: margins: PASS in 0 s
   signoff: 17 passed, 1 failed

``make check-margins`` put the largest loss on the global-route stage in the
shift mode, 13.8 ps against its 75 ps margin, and skipped the floorplan stage
with the table's reason. The fe_clk port register groups lie within 3.7 ps of
their mean at SS and FF, and the worst clock-pin slew is 86.2 ps at SS
against the SDC's 90 ps.


Failed or not checked
---------------------

- The capacitance check, above: 90% is needed and the model gives 87.0%.
- The SRAM clock lead of review item R12 is under 30 ps on six SRAMs, down
  to 21.8 ps (slice 6), while hold into every SRAM pin at FF keeps 30.5 ps
  (``make report-sram-lead`` on this run).
- The shift mode's reset crossing lost 40.6 ps of slack against full run 7
  (+39.3 ps at SS).
- Full run 8 repeats the model trial's layout, so it is one layout judged
  twice, not a second layout for the model.

