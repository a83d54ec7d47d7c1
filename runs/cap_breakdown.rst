Capacitance breakdown on full run 3
===================================

On full run 3, 5,385 of the 7,792 nets over 20 um (69.1%) have a
global-route capacitance within 15% of the extracted one, and 90% are
needed. The three earlier attempts changed only the layer table. This record
splits every long net's error into its causes, counts the nets that leave the
band through each, and tries the levers offline on the same data. Nothing in
the flow was changed.

How the figures were made
-------------------------

``scripts/cap_breakdown.tcl`` and ``scripts/cap_breakdown.py`` were run on
full run 3's 5_1_grt.odb, 5_1_grt_slow.spef, 6_final.odb and 6_final.spef,
with two threads and one OpenROAD session at a time (1 min 43 s in all):

.. code-block:: text

   SETUP_DIR=DIR/table_0 NEAR_WEIGHT=0 openroad -exit -no_init -threads 1 flow/tech/make_setup.tcl
   SETUP_DIR=DIR/table_1 NEAR_WEIGHT=1 openroad -exit -no_init -threads 1 flow/tech/make_setup.tcl
   BREAKDOWN_LIBS=... BREAKDOWN_DB=5_1_grt.odb BREAKDOWN_TABLE=flow/tech/generated/layer_rc.tcl \
     BREAKDOWN_UNIT_SPEF=DIR/grt_unit.spef BREAKDOWN_INDEX_SPEF=DIR/grt_index.spef \
     BREAKDOWN_VIA_SPEF=DIR/grt_via.spef openroad -exit -no_init -threads 2 scripts/cap_breakdown.tcl
   openroad -python -exit -no_init -threads 2 scripts/cap_breakdown.py routes --db 6_final.odb --output DIR
   openroad -python -exit -no_init -threads 2 scripts/cap_breakdown.py guides --db 5_1_grt.odb \
     --lengths DIR/routed_nets.tsv --output DIR
   python3 scripts/cap_breakdown.py analyse --work DIR --table flow/tech/generated/layer_rc.tcl \
     --sparse-table DIR/table_0/layer_rc.tcl --dense-table DIR/table_1/layer_rc.tcl \
     --flow-grt 5_1_grt_slow.spef --extracted 6_final.spef

The global-route side comes from the estimate itself. The Tcl script writes
the estimate three more times from 5_1_grt.odb, with the table's capacitances
and coded resistances (1 kohm/um, then the layer's index in kohm/um, then
1 kohm a via). Each resistor then gives its segment's length, layer and vias,
and tells a pin stub (pin to gcell centre) from the trunk (gcell centre to
gcell centre). Rebuilt from these lengths and the table, every net's total
matches 5_1_grt_slow.spef to within 5.2e-6, on all 134,508 nets. route.guide
was not used, because it holds 132,794 nets and predates the repair in the
global-route hook. The guides and gcell usage come from 5_1_grt.odb.

The routed side comes from 6_final.odb: wire length and vias per layer, and,
for every wire of a long net, the share of the tracks one and two pitches
away on either side that carry metal (any net or supply), and the share of
metal on the layers below and above. The extraction is 6_final.spef, which
the check reads. Sign-off's SS parasitics give the same totals on all 7,792
nets.

A model of the extraction from the routed geometry alone fits it closely,
so every step of the chain below has a measured cause. Per layer, the model
is a constant plus terms in the near-track, far-track and plane shares (five
coefficients a layer, M7 folded into M5) and one per via, fitted on the long
nets:

.. code-block:: text

   cap-breakdown: model M2: 0.0965 + 0.0634 x near + 0.0805 x far + 0.1344 x planes fF/um; at the layout's mean (near 0.29, far 0.47, planes 0.16) 0.1739 against the table's 0.1422
   cap-breakdown: model M3: 0.0839 + 0.1133 x near + 0.0202 x far + 0.0507 x planes fF/um; at the layout's mean (near 0.37, far 0.36, planes 0.35) 0.1510 against the table's 0.1483
   cap-breakdown: model M4: 0.1058 + 0.1325 x near + 0.0226 x far + 0.0510 x planes fF/um; at the layout's mean (near 0.35, far 0.28, planes 0.20) 0.1682 against the table's 0.1728
   cap-breakdown: model M5: 0.0724 + 0.1400 x near + 0.0329 x far + 0.1407 x planes fF/um; at the layout's mean (near 0.09, far 0.10, planes 0.23) 0.1205 against the table's 0.1741
   cap-breakdown: model M6: 0.1159 + 0.1558 x near + 0.0184 x far + -0.0356 x planes fF/um; at the layout's mean (near 0.30, far 0.19, planes 0.10) 0.1621 against the table's 0.1634
   cap-breakdown: model via 0.08 aF; model against extraction: 99.2% within 15%

Causes
------

Each net's ratio (global route over extracted) is split into a product of
eight factors, replaced one at a time from the estimate's side to the
extraction's. Their logarithms add up exactly to the net's own.

.. list-table::
   :header-rows: 1

   * - Cause
     - What the factor compares
   * - pin stubs
     - the estimate's pin-to-gcell-centre stubs against the routed wire
       beyond the trunk (fitted as 0.048 um a pin; routed length is
       1.012 times the trunk plus that)
   * - routed length
     - global-route trunk against the routed length
   * - layers
     - the global route's layer mix against the detailed route's, at the
       table's capacitances
   * - layer table
     - the table against the model at the layout's mean shares, per layer
   * - neighbour density
     - the net's own near-track and far-track shares against the layer's mean
   * - planes
     - the net's own plane share against the layer's mean
   * - vias
     - the model's via term
   * - other
     - the model against the extraction

An out-of-band net is given the cause whose factor pushes it furthest in the
direction of its own error. The last column counts the out-of-band nets that
this factor alone would bring into the band.

.. list-table:: Out-of-band nets by dominant cause, full run 3 (2,407 of 7,792)
   :header-rows: 1

   * - Cause
     - Nets
     - High, low
     - Median error
     - In band with this factor alone removed
   * - neighbour density
     - 1,397
     - 980, 417
     - +23.0%
     - 1,455
   * - pin stubs
     - 613
     - 613, 0
     - +46.3%
     - 700
   * - layer table
     - 306
     - 164, 142
     - +15.9%
     - 462
   * - other
     - 49
     - 18, 31
     - -18.8%
     - 252
   * - routed length
     - 35
     - 0, 35
     - -18.8%
     - 303
   * - layers
     - 4
     - 0, 4
     - -17.1%
     - 121
   * - planes
     - 3
     - 3, 0
     - +19.4%
     - 201
   * - vias
     - 0
     - 0, 0
     - none
     - 5

Neighbour density is the largest cause. The extracted capacitance per um of
the long nets rises from 0.139 to 0.181 fF/um from the quarter with the
fewest taken neighbour tracks to the quarter with the most, and the ratio
falls from 1.216 to 0.901. The estimate's table holds one neighbour case for
each layer, so sparse nets come out high and dense ones low. All 119 clock
nets with a non-default rule are out of band (median ratio 1.528), because
their doubled spacing leaves no neighbour on the near track. Of the 1,397
nets, 256 are clock nets and the median net has three pins.

The pin stubs come next. The estimate joins each pin to its gcell's centre
with an M2 stub of 0.369 um on average, which puts 37,994 um of M2 into the
long nets that the router never draws. The 613 nets that it throws out of
band have a median of 36 pins and are all high.

.. list-table:: Length per layer on the long nets, um (full run 3)
   :header-rows: 1

   * - Layer
     - Global-route trunk
     - Pin stubs
     - Routed
     - Table, fF/um
   * - M2
     - 91,802
     - 37,994
     - 72,519
     - 0.1422
   * - M3
     - 96,631
     - 432
     - 106,425
     - 0.1483
   * - M4
     - 80,281
     - 118
     - 99,593
     - 0.1728
   * - M5
     - 12,116
     - 81
     - 12,228
     - 0.1741
   * - M6
     - 40,601
     - 0
     - 40,683
     - 0.1634
   * - M7
     - 165
     - 0
     - 168
     - 0.1801

The detailed router keeps close to its guides: the routed length is 1.012
times the trunk, and the router moves about a fifth of the global route's M2
onto M3 and M4, which changes a net's estimate by 1.6% (spread of the
factor). Vias cost nothing on either side. The estimate gives them no
capacitance, and the extraction's fit gives 0.08 aF a via, with a median of
26 vias a net in the estimate and 35 routed. Neither SPEF carries pin
capacitance (both are written with PIN_CAP NONE), so pins enter only through
the stubs. The layer table's own error is mostly on M5, which it puts at
0.174 fF/um where the layout's M5 averages 0.121, and on M2, 0.142 against
0.174, which the stubs' extra M2 length hides on average.

Levers tried offline
--------------------

Each candidate re-estimates the same nets from full run 3's data and is
centred again, since the present table weight (0.56) was fitted to the
present stubs. A table candidate gets its near-neighbour weight from the
median, as ``make calibrate-rc`` does. A fitted candidate gets per-layer
coefficients by least squares on the relative error and is then centred on
the median. Every candidate was also
fitted on one half of the nets (by a hash of the name) and counted on the
other.

.. list-table:: Nets over 20 um within 15% (full run 3, 7,792 nets)
   :header-rows: 1

   * - Global-route estimate
     - All nets
     - Held-out halves
   * - as run
     - 69.1%
     - 69.1%, 69.1%
   * - table weight centred again
     - 69.0%
     - 69.1%, 68.7%
   * - the detailed route's layer mix
     - 69.7%
     - 70.0%, 69.3%
   * - stubs cut to 0.048 um a pin
     - 69.7%
     - 69.8%, 69.4%
   * - stubs cut, per-layer table fitted
     - 75.3%
     - 75.3%, 75.1%
   * - stubs kept, capacitance per um linear in gcell usage
     - 69.7%
     - 69.8%, 69.3%
   * - stubs cut, capacitance per um linear in gcell usage
     - 83.0%
     - 83.7%, 82.2%
   * - bound: routed wires, table
     - 77.0%
     - 77.1%, 77.0%
   * - bound: stubs cut, the routed neighbour shares
     - 97.2%
     - 97.4%, 97.2%

The lever on the largest cause is the global router's capacitance model.
Neighbour density arises in the detailed route, but the global route already
sees it as gcell usage, and a capacitance per um that rises with the usage
along the net (one constant and one slope a layer) takes the figure from
69.1% to 83.0%. It pays only together with the second lever in the same
model, the length estimate's pin stubs. With the stubs kept it gives 69.7%.
The stubs grow with the pin count, and on nets over 40 pins they offset a
capacitance per um that is otherwise low (the table on their routed wires
gives a median ratio of 0.927). No layer table reaches this: with the stubs cut and every layer
fitted it stops at 75.3%, and even the routed wires with the table give 77.0%.
The detailed route's layers and its keeping to the guides move the figure by
under one point.

OpenROAD's estimate takes one capacitance a layer, so neither change can be
made through set_layer_rc. A next attempt would write the global-route
parasitics in the flow's own step after global routing, with the stubs taken
out and each net's capacitance set from its layers' gcell usage, and read
them back for repair and for the check. Gcell usage alone still leaves the
figure short of 90%. Knowing the routed neighbour shares exactly would give
97.2%, so the gap is in predicting density from the gcells.

What was not checked
--------------------

- The slopes and constants were fitted on full run 3 itself. The held-out
  halves show that they carry across nets of one run, not across runs. A new
  table or estimate also changes repair, so the next run's figure can differ.
- The plane share counts the routed wires and supply shapes only. The cells'
  own M1 under M2 is not counted, which the M2 constant absorbs.
- Smaller gcells, which would shorten the stubs inside the global router,
  need a new global route and were not tried.
- The per-net figures are in breakdown.tsv of the work folder; build outputs
  are not committed.
