Global-route capacitance model on full run 7
============================================

The specification needs the global-route capacitance within 15% of the
extracted one on 90% of the nets over 20 um. With the layer table alone, full
run 7 (commit 67e099b) had 67.6%. The capacitance breakdown (Capacitance
breakdown on full run 3, Levers tried offline) put the two largest causes in
the estimate itself: the pin stubs, and one capacitance per layer for every
neighbour density. OpenROAD's estimate takes one capacitance a layer, so the
global-route stage now writes its parasitics itself. This record covers the
model, its fit on full run 7, and the global-route stage rerun with it from
full run 7's clock tree database, routed and signed off. There the model put
87.0% of the long nets within 15% of the layout's own extraction. Its global
and detailed routes are new to the model, but its placement and clock tree
are full run 7's, the layout that the model was fitted on.

The model
---------

``flow/grt_estimates.tcl`` writes OpenROAD's global-route estimate four times:
with the layer table, and with resistances coded to give each resistor's
length, layer and vias. ``flow/grt_parasitics.py`` reads the four side by side,
keeps the table's network and resistances, and puts its own capacitances on
the nodes:

- Each trunk wire (gcell centre to gcell centre) gets a capacitance per um of
  its layer, from a constant and weights on the density along the net on that
  layer. The pin stubs (pin to gcell centre) get none, since the router draws
  almost none of that wire.
- The density features are taken over the gcells under the net's guides on
  the layer, from the database as the stage leaves it: gcell usage over
  capacity, the same over each gcell's 3x3 window, the usage of the layers
  below and above at the same gcells, connected signal pins of standard cells
  per gcell, and cell area over gcell area.
- Clock nets with a non-default rule are fitted apart, on usage alone.
- A pin term and a via term apply to the net's total, which scales its trunk
  capacitances. C/um is kept to at least 0.02 fF/um and a net's total to at
  least half its trunk's, so that the negative weights leave no node negative.

The coefficients are in ``flow/tech/generated/grt_capacitance.tsv``, written
by ``scripts/fit_grt_capacitance.py`` through ``make fit-grt-capacitance``. The
fit is least squares on the relative error over the nets over 20 um, scaled so
that the median ratio is 1, with M7 folded into M5.

Fit on full run 7
-----------------

.. code-block:: text

   make fit-grt-capacitance FLOW_BUILD=<full run 7>/flow FIT=build/dev/capfit/fit7 \
     FIT_RUN="full run 7 (commit 67e099b)"

The target wrote the four estimates from 5_1_grt.odb (about 1 minute), fitted,
wrote the model's SPEF from the same database and checked it with
``scripts/check_capacitance.py`` against 6_final.spef, in 1 min 40 s in all.

.. code-block:: text

   fit-grt-capacitance: 7589 nets over 20 um, 222 with a non-default rule; features usage, window, below, above, pins, area
   fit-grt-capacitance: model against extraction, 6638 of 7589 (87.5%) within 15%, held-out halves 86.8% and 88.0%
   fit-grt-capacitance: median ratio 1.000, 5% 0.840, 95% 1.173; non-default rule nets 99.1% within
   check-capacitance: FAIL 6638 of 7589 (87.5%) within 15%, at least 90% needed

.. list-table:: Nets over 20 um within 15% on full run 7 (7,589 nets)
   :header-rows: 1

   * - Global-route estimate
     - All nets
     - Held-out halves
   * - layer table, as run
     - 67.6%
     - 68.2%, 67.0%
   * - model on usage alone
     - 84.7%
     - 83.6%, 85.4%
   * - model on every feature (in the flow)
     - 87.5%
     - 86.8%, 88.0%

The run record "Wire density from the global route on full run 7" compares
the feature sets and the finer gcells. The clock nets with a non-default rule
went from none of 222 in the band to 220. The model also holds on the short
nets, which the check does not count but timing does:

.. list-table:: Global-route over extracted capacitance by routed length, full run 7
   :header-rows: 1

   * - Routed length
     - Nets
     - Median, layer table
     - Median, model
     - Within 15%, model
   * - under 2 um
     - 81,337
     - 1.836
     - 1.055
     - 19.8%
   * - 2 to 5 um
     - 23,198
     - 1.177
     - 1.009
     - 54.2%
   * - 5 to 20 um
     - 16,711
     - 1.047
     - 1.005
     - 79.0%
   * - over 20 um
     - 7,589
     - 1.008
     - 1.000
     - 87.5%

Timing on the model
-------------------

The per-mode report (``flow/mode_report.sh``) on full run 7's 5_1_grt.odb
with the model's SPEF, against full run 7's sign-off:

.. list-table:: Stage against sign-off, ps (full run 7)
   :header-rows: 1

   * - Figure
     - Layer table
     - Model
     - Sign-off
   * - func setup at SS
     - 25.9 (loss 1.8)
     - 26.0 (loss 1.9)
     - 24.1
   * - shift setup at SS
     - 50.8 (loss -29.1)
     - 92.4 (loss 12.5)
     - 79.9
   * - hold at FF
     - 14.0 (loss 4.1)
     - 11.3 (loss 1.4)
     - 9.9

The shift mode's worst path (``core_rst_n`` to the cleaned FIFO's write reset
synchronizer) is one long wire, which the model puts 12.5 ps faster than the
extraction. The global-route margin stays at 75 ps, because it is also the
setup target of the stage's repair, which closed full runs 5 to 7.

The stage with the model
------------------------

The global-route stage was rerun at four threads from full run 7's clock tree
database, first with coefficients on usage alone (build/dev/grtm), then with
every feature (build/dev/grtm2). In each, design-rule repair runs on the
table's estimate as before, the model is then read for setup and hold repair,
and after the last incremental route it is written again over every net, read,
and kept as 5_1_grt_slow.spef and 5_1_grt_fast.spef, on which the stage's
metrics, the mode reports and the capacitance check run. Every net with trunk
had guides and usage under it.

.. list-table:: Global-route stage from full run 7's tree database
   :header-rows: 1

   * - Figure
     - Full run 7 (layer table, 8 threads)
     - Usage alone (4 threads)
     - Every feature (4 threads)
   * - setup endpoints under the 75 ps target
     - 714
     - 507
     - 536
   * - cells resized by setup repair
     - 774
     - 477
     - 438
   * - hold buffers
     - 1,421
     - 1,607
     - 1,768
   * - repaired setup and hold (``grt:`` line)
     - 26.7, 14.6 ps
     - 33.7, 13.5 ps
     - 35.4, 14.1 ps
   * - func setup at SS, shift setup at SS, hold at FF (mode reports)
     - 25.9, 50.8, 14.0 ps
     - not run
     - 31.3, 53.1, 14.1 ps
   * - stage time, peak memory (the ORFS log)
     - 1,645 s, 4.25 GB
     - 2,430 s, 5.31 GB
     - 2,520 s, 5.33 GB
   * - nets over 20 um within 15% of full run 7's extraction
     - 67.6%
     - 84.0% (7,577 nets)
     - 87.2% (7,578 nets)

The model replaced the estimate twice in each stage. Each time took four
writes of the estimate (12 s each), a database write and the script (45 s,
1.5 GB). Against full run 7, the stage with every
feature spent 286 s more in pin access at four threads (635 s against 349 s),
103 s more in hold repair (557 s, for 347 more buffers), 53 s less in setup
repair, and about 3 minutes in the two model steps. The mode reports of the last column read the
stage's own SPEF on its own database. The last row compares with the extraction of another layout, since
repair changed some nets, and stands only as a sign that the stage writes what
the fit predicts.

Routed and signed off
---------------------

The stage rerun with every feature (build/dev/grtm2) was taken on through
detailed routing (8 threads, jemalloc), the ECO stage, the final stage and
GDS, and a sign-off run of the layout checks (``signoff run --only
size,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,structure,equiv,sdc,constrained,exceptions``).
Every check that ran passed (SIGNOFF PARTIAL, 20 passed, antenna not
applicable). The ECO stage found nothing to fix.

.. code-block:: text

   eco: routed, extracted: worst setup 31.7 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   check-capacitance: 7598 nets over 20 um compared, 0 not in both files
   check-capacitance: global route over extracted, median 1.001, 5% 0.839, 95% 1.180
   check-capacitance: FAIL 6609 of 7598 (87.0%) within 15%, at least 90% needed

.. list-table:: Full run 7 against the stage rerun with the model, routed (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Full run 7
     - Model, from full run 7's tree
   * - nets over 20 um within 15% (``check-capacitance``, the layout's own extraction)
     - 67.6% of 7,589
     - 87.0% of 7,598
   * - func setup SS, TT, FF
     - +24.1, +161.1, +207.4 ps
     - +33.3, +167.8, +205.7 ps
   * - shift setup SS
     - +79.9 ps
     - +39.3 ps
   * - hold FF, both modes
     - +9.9 ps
     - +10.0 ps
   * - global-route stage loss, func and shift (``check-margins``)
     - 1.8, -29.1 ps
     - -2.0, 13.8 ps
   * - port register skew figure
     - 28.8 ps
     - 28.9 ps
   * - clock skew figure, register clock slew at TT
     - 52.0, 29.7 ps
     - 53.1, 29.6 ps
   * - power at TT, static IR drop
     - 103.5 mW, 1.60%
     - 103.5 mW, 1.60%
   * - route step, peak memory
     - 6,568 s, 37.48 GB
     - 7,055 s, 38.35 GB

The model's figure held on routes that it was not fitted on, over the placement
that it was fitted on: 87.0% against
87.5% in the fit. On the same layout, the layer table's estimate, which the
stage keeps beside the model (5_1_grt_estimates/table.spef), gives 67.5%
(``make cap-breakdown``). The shift mode's reset crossing from ``core_rst_n`` lost
40.6 ps against full run 7 and the model put it 13.8 ps faster than the
extraction, the largest loss of the stage.

.. image:: grt_model_final.png
   :width: 100%

The out-of-band nets of that layout by cause come from ``make
model-breakdown`` (``scripts/model_breakdown.py``, after ``make
cap-breakdown``). It splits each long net's error from the model's side to
the extraction's: the model's pin and via terms, the global route's length and
layers against the detailed route's (at the model's C/um), the density that
the model predicts against the breakdown's fit of the extraction to the routed
neighbour density, and the rest of that fit. The breakdown of full run 7 (the
layer table) is given beside it.

.. list-table:: Out-of-band nets by dominant cause (nets over 20 um)
   :header-rows: 1

   * - Estimate and layout
     - Within 15%
     - Out of band
     - By cause
   * - layer table, full run 7
     - 67.6% of 7,589
     - 2,456
     - neighbour density 1,374, pin stubs 646, layer table 353, other 44,
       routed length 31, planes 7, layers 1
   * - model, stage rerun from full run 7's tree, routed
     - 87.0% of 7,598
     - 989
     - neighbour density 810, routed length and layers 131, other 48, pin
       and via terms 0

.. code-block:: text

   model-breakdown: cause                        nets  high   low  median error  in band alone
   model-breakdown: pin and via terms               0     0     0             -             20
   model-breakdown: routed length and layers      131   111    20        +18.2%            211
   model-breakdown: neighbour density             810   417   393        +15.2%            861
   model-breakdown: other                          48    18    30        -16.1%            194

The density that the gcells cannot predict is still the cause of four out of
five out-of-band nets, now high and low in about equal numbers.

Judged on full run 8
--------------------

Full run 8, the closing run of release 1.1 (runs/full8.rst), built commit
fac35d4 from an empty build folder. Its placement and tree databases have the
same digests as full run 7's, and its global-route stage wrote the same model
SPEF as the stage rerun above, so its final DEF and netlist equal the routed
trial's. The model was fitted on full run 7 and never on this layout.

.. code-block:: text

   fit-grt-capacitance: model against extraction, 6638 of 7589 (87.5%) within 15%, held-out halves 86.8% and 88.0%
   check-capacitance: FAIL 6609 of 7598 (87.0%) within 15%, at least 90% needed

.. list-table:: The model's two figures
   :header-rows: 1

   * - Layout and extraction
     - Nets over 20 um within 15%
   * - full run 7, which the model was fitted on (``make fit-grt-capacitance``)
     - 87.5% of 7,589
   * - full run 8, complete run with the model in the flow (``make check-capacitance``)
     - 87.0% of 7,598

``make cap-breakdown`` and ``make model-breakdown`` on full run 8 gave the
breakdown of the routed trial above: 989 nets out of band, 810 of them by
neighbour density, and 67.5% for the layer table's estimate on the same
layout.

Refused inputs
--------------

``make check-grt-parasitics-bad`` (a step of ``make signoff``) gives the script
an index estimate with one trunk resistor's value raised by a tenth, which it
refuses (``grt-parasitics: FAIL 1 resistors undecoded``), and the stage's
annotation check a model SPEF without one loaded net, which it refuses
(``grt-annotation: refused: 1 loaded drivers without parasitics``). Both were
seen on build/dev/grtm and again on build/dev/grtm2. ``scripts/model_breakdown.py``
refuses a via estimate cut short (``model-breakdown: FAIL the estimates differ
in length``), and its target refuses to run before ``make cap-breakdown``.

Not checked
-----------

- The routed layout above starts from full run 7's tree database, and its
  sign-off run left out the bench, coverage, mutants, gate simulation, RTL
  and record checks. Full run 8 made the complete run with every check.
- The coefficients were fitted on full run 7 alone. Some weights of
  correlated features have opposite signs (M6's constant against its layer
  above), which may not carry to a layout with another layer mix.
- Nets that repair changes get the resizer's own estimate on the layer table
  until the model is written again after the last incremental route.
- Design-rule repair in the stage still reads the layer table's estimate.
