Wire density from the global route on full run 7
=================================================

On full run 7 (commit 67e099b), 5,133 of the 7,589 nets over 20 um (67.6%)
have a global-route capacitance within 15% of the extracted one, and 90% are
needed. The capacitance breakdown (Capacitance breakdown on full run 3, Levers
tried offline) put most of the gap in neighbour density. A capacitance per um
that rises with gcell usage, with the pin stubs cut, reached 83.0% there, and
97.2% with the routed neighbour shares known. This record tries to predict that
density better from what the global-route session holds: the usage of
neighbouring gcells and layers, the cells' pins and area, and smaller gcells.
Nothing in the flow was changed.

The best set adds the 3x3 gcell window, the layers below and above, the pin
count and the cell area to the usage, and gives 87.6% (held-out halves 88.0%
and 86.9%) against 84.7% for the in-flow form on usage alone. Smaller gcells
could not be judged without a detailed route of their own.

How the figures were made
-------------------------

The coded estimates (``grt_unit.spef``, ``grt_index.spef``, ``grt_via.spef``)
and the routed wires (``routed_nets.tsv``, ``routed_shapes.npz``) are those of
``make cap-breakdown`` on full run 7. ``scripts/cap_density.py`` then ran in
three steps, with ``RESULTS`` for full run 7's results folder and ``DIR`` for
the work folder:

.. code-block:: text

   openroad -python -exit -no_init -threads 2 scripts/cap_density.py gcells --db RESULTS/5_1_grt.odb --output DIR
   python3 scripts/cap_density.py collect --estimate DIR --table flow/tech/generated/layer_rc.tcl \
     --lengths DIR/routed_nets.tsv --extracted RESULTS/6_final.spef --flow-grt RESULTS/5_1_grt_slow.spef --output DIR
   python3 scripts/cap_density.py fit --nets DIR/nets.npz --gcells DIR/gcells.npz --routed DIR --output DIR/figures.tsv

The ``gcells`` step reads every layer's gcell usage and capacity, the cells'
pins and area, and the gcells under every signal net's guides. ``collect``
decodes the trunk (gcell centre to gcell centre) and vias of each net from the
coded estimates, and refuses a SPEF that ends before its last ``*END``, a net
that is missing, or a coded estimate that differs from ``5_1_grt_slow.spef``.
``fit`` fits every candidate and writes ``figures.tsv`` and
``coefficients.tsv``. A further feature set can be tried with
``--attempt usage,pins``.

.. code-block:: text

   cap-density: 862 x 172 gcells of 0.570 um, usage 5354382 of 10692546 tracks, read in 1.1 s
   cap-density: 460254 connected cell pins counted, 4.4 s so far
   cap-density: 128835 nets with guides, 2252321 guide gcells written to DIR/gcells.npz
   cap-density: database read in 0.9 s, gcells, pins and guides in 12.3 s
   cap-density: 7589 nets over 20 um, estimate as written 67.6% within 15%

The whole ``gcells`` step took 17 s and 0.76 GB at two threads. Of that, 1.1 s
went to the usage and capacity, 3.3 s to the pins and cell area, and 7.9 s to
the guides of all 128,835 nets. The features of the long nets then take 0.9 s.

The estimate form
-----------------

Every candidate has the form that the in-flow estimator writes. With ``T`` the
global route's trunk on a layer and ``f`` the features on that layer, a net's
capacitance is:

.. code-block:: text

   C = sum over layers of T x (a + b1 x f1 + b2 x f2 + ...) + p x pins + v x vias

M7 is folded into M5, as in the breakdown. The 222 clock nets with a
non-default rule are fitted apart, always on usage alone. The coefficients come
from least squares on the relative error, scaled so that the median ratio is
1. Each candidate is fitted once on all nets and once on each half (CRC-32 of
the name, as in the breakdown), and then counted on the other half.

Each feature is taken per net and layer over the gcells under the net's guides
on that layer. A gcell counts once for every guide that covers it, as in the
breakdown. Usage and capacity are those of ``dbGCellGrid`` after the stage's
last incremental route, so they include the tracks held back by the layer
adjustment and by blockages.

.. list-table:: Features
   :header-rows: 1

   * - Feature
     - How it is computed
   * - usage
     - sum of usage over sum of capacity on the layer
   * - window 3x3, 5x5
     - the same, with usage and capacity summed over the window centred on each
       guide gcell (gcells outside the die count as empty)
   * - across 1x3, along 3x1
     - the window across or along the layer's direction
   * - layer below, layer above
     - usage share of the next layer down or up at the same gcells (M1 has no
       usage, so M2 has no term below)
   * - pins
     - mean number of connected signal pins of placed standard cells per gcell.
       Each pin goes to the gcell that holds the centre of its bounding box.
   * - pins in 3x3
     - the same over the 3x3 window, per gcell
   * - cell area
     - placed standard-cell area per gcell over the gcell's area (0.325 um2),
       each cell in the gcell of its centre
   * - usage of other nets
     - usage less one track for every guide gcell, over capacity
   * - gcells over 0.6
     - share of the net's gcells with a usage share above 0.6
   * - blocked gcells
     - share of the net's gcells whose capacity is under the layer's most
       common value
   * - clock rule share
     - guide gcells of the non-default-rule clock nets over capacity
   * - spread over trunk
     - half-perimeter of the pins' bounding box over the trunk

Results
-------

.. list-table:: Nets over 20 um within 15% (full run 7, 7,589 nets)
   :header-rows: 1

   * - Global-route estimate
     - All nets
     - Held-out half A
     - Held-out half B
   * - flow's estimate as run
     - 67.6%
     - 68.2%
     - 67.0%
   * - base: usage (the in-flow form)
     - 84.7%
     - 85.4%
     - 83.6%
   * - window 3x3 instead of usage
     - 83.3%
     - 84.2%
     - 82.5%
   * - window 5x5 instead of usage
     - 83.0%
     - 83.3%
     - 82.4%
   * - usage, window 3x3
     - 84.8%
     - 85.5%
     - 83.8%
   * - usage, across 1x3
     - 84.7%
     - 85.4%
     - 83.7%
   * - usage, along 3x1
     - 84.9%
     - 85.5%
     - 83.8%
   * - usage, layers below and above
     - 85.4%
     - 85.6%
     - 84.9%
   * - usage, pins
     - 86.3%
     - 87.1%
     - 85.7%
   * - usage, pins in 3x3
     - 85.8%
     - 86.6%
     - 85.1%
   * - usage, cell area
     - 85.2%
     - 85.6%
     - 84.3%
   * - usage, squared
     - 85.0%
     - 85.5%
     - 84.2%
   * - usage of other nets
     - 84.6%
     - 85.3%
     - 83.6%
   * - usage, gcells over 0.6
     - 85.0%
     - 85.5%
     - 84.0%
   * - usage, blocked gcells
     - 84.8%
     - 85.2%
     - 83.8%
   * - usage, clock rule share
     - 85.0%
     - 85.8%
     - 83.7%
   * - usage, spread over trunk
     - 84.9%
     - 85.7%
     - 84.0%
   * - usage, pins, cell area
     - 86.7%
     - 87.2%
     - 86.2%
   * - usage, layers, pins, cell area
     - 87.2%
     - 87.8%
     - 86.8%
   * - usage, 3x3, layers, pins, cell area
     - 87.6%
     - 88.0%
     - 86.9%

The base is 2.6 points above the breakdown's 82.1% on the same run. Fitting
the clock nets with a non-default rule apart gives 2.1 of them (220 of the 222
come into the band), and the fitted pin and via terms in place of the
breakdown's 0.048 um a pin give the other 0.5. Placement density moves the
figure most. The pin count alone adds 1.6 points. It most likely stands in for
the cells' own M1 under M2 and M3, which the routed plane shares do not count.
The window and the neighbouring layers add under a point each. Every other
feature moves the figure by less than the difference between the two halves.

.. list-table:: Coefficients of the best set, nets without a non-default rule (full run 7), fF/um
   :header-rows: 1

   * - Layer
     - Constant
     - Usage
     - Window 3x3
     - Layer below
     - Layer above
     - Pins (per pin a gcell)
     - Cell area
   * - M2
     - 0.0446
     - 0.0799
     - 0.0750
     - none
     - 0.0205
     - 0.0115
     - -0.0748
   * - M3
     - 0.0270
     - 0.1008
     - 0.0598
     - -0.0274
     - 0.0527
     - 0.0057
     - 0.0042
   * - M4
     - 0.0614
     - 0.1303
     - 0.0669
     - 0.0439
     - -0.1146
     - 0.0040
     - -0.0139
   * - M5 and M7
     - 0.0501
     - 0.0815
     - 0.0859
     - -0.0587
     - 0.0926
     - -0.0055
     - 0.0104
   * - M6
     - 0.1474
     - 0.1643
     - 0.0280
     - -0.0624
     - -0.2230
     - -0.0020
     - 0.0360

The net terms are -10.93 aF a pin and 2.52 aF a via. The clock nets with a
non-default rule keep the base form: 0.0642 + 0.0995 x usage on M4, 0.0618 +
0.0778 x usage on M5 and 0.0592 + 0.0954 x usage on M6 (fF/um), -20.49 aF a
pin and 10.00 aF a via. The pin terms are negative because the trunk runs to
the centre of each pin's gcell, beyond the routed wire. ``coefficients.tsv``
holds every value at full precision, and the base's too.

Why the figure stops near 88%
-----------------------------

The ``--routed`` option fits each layer's routed near-track share (from the
breakdown's shapes) to the features, weighted by wire length:

.. code-block:: text

   cap-density: M2 routed near-track share on 5434 nets, mean 0.28: R2 0.03 from usage, 0.04 from the best features
   cap-density: M3 routed near-track share on 6453 nets, mean 0.37: R2 0.40 from usage, 0.42 from the best features
   cap-density: M4 routed near-track share on 3981 nets, mean 0.35: R2 0.34 from usage, 0.38 from the best features
   cap-density: M5 routed near-track share on 819 nets, mean 0.12: R2 0.27 from usage, 0.45 from the best features
   cap-density: M6 routed near-track share on 1053 nets, mean 0.28: R2 0.20 from usage, 0.23 from the best features

The gcells explain under half of the neighbour share on any layer, and almost
none on M2. The rest is decided inside a gcell, where the detailed router
assigns the tracks. M6 carries the east-west buses. The breakdown's
model on full run 7 puts 0.155 fF/um between no near neighbour and both taken
there, and after M2 it is the layer that the gcells explain least.

Smaller gcells
--------------

OpenROAD's ``global_route`` has no gcell size option, and the flow has no
variable for it. The router takes its tile from ``dbBlock getGCellTileSize``,
which is 0.570 um on full run 7 (15 times the mean M2 track pitch of 38 nm).
A new ``dbGCellGrid`` pattern of 0.285 um was ignored and written back at
0.570 um by the route. The tile follows the track grids: with every M2 track
split in two it fell to 0.540 um, and with M2 and M3 split to 0.300 um.
``cap_density.py route`` does this in a copy of 5_1_grt.odb, raises the M2
and M3 layer adjustment from 0.25 to 0.625 so that both layers keep their
capacity, and routes all nets again with the flow's layers (clock nets on M4
to M7). It reads only the clock definitions of 5_1_grt.sdc (``create_clock``
and ``set_propagated_clock``, written to ``clocks.sdc`` beside the output).
With the whole SDC, the session had not reached the route after 2 min 16 s
and was stopped. The route runs with
``-critical_nets_percentage 0``, because the session carries only the clocks. A
control at 0.570 um came from the same script with ``--split 1``. ``LIBS``
are the slow-corner Liberty files that ``make calibrate-rc`` reads:

.. code-block:: text

   openroad -python -exit -no_init -threads 2 scripts/cap_density.py route --db RESULTS/5_1_grt.odb \
     --sdc RESULTS/5_1_grt.sdc --libs LIBS --split 2 --output FINE/5_1_grt.odb

The coded estimates of each route came from ``scripts/cap_breakdown.tcl``
(``BREAKDOWN_DB`` set to the new database), followed by the ``gcells`` and
``collect`` steps without ``--flow-grt``. ``fit --nets DIR/nets.npz --gcells
FINE/gcells.npz`` uses full run 7's trunk with the new route's features.

.. list-table:: Global routes of full run 7's repaired database, nets over 20 um within 15%
   :header-rows: 1

   * - Global route
     - Wire length
     - Time, memory
     - Base, own trunk
     - Best set, own trunk
     - Base, run 7's trunk
     - Best set, run 7's trunk
   * - the flow's, 0.570 um
     - 839,876 um before repair
     - not run again
     - 84.7%
     - 87.6%
     - 84.7%
     - 87.6%
   * - own, 0.570 um
     - 843,000 um
     - 25 s, 1.8 GB
     - 82.1%
     - 85.0%
     - 81.4%
     - 85.4%
   * - own, 0.300 um
     - 822,320 um
     - 2 min 32 s, 3.8 GB
     - 53.6%
     - 61.6%
     - 79.1%
     - 81.4%

Both routes of their own ended without overflow. Neither can be judged
against full run 7's extraction, because its detailed route followed the
flow's own guides. Even the control at the same gcell size loses 2.6 points,
although it was routed from the same database with the same layers and
adjustment. The 0.300 um route moves the long nets' trunk
from M6 to M5 and M7 (M6 18,927 um against 39,378, M5 30,283 against 14,408),
and for 5% of the long nets its trunk is about 1.9 times their routed length
or more, against 1.02 for the flow's route. The best set still adds 2.3 to 8.0 points on
each route, so the gain from placement density does not depend on the route.
A fair comparison needs a detailed route of the 0.300 um guides, which was not
run. Full run 7's route step took 6,568 s at eight threads.

What failed and what is unchecked
---------------------------------

- The 3x3 and 5x5 windows in place of the gcell's own usage lowered the
  figure (83.3% and 83.0%). Added to the usage, the windows, the usage of other
  nets, the squared usage, the gcells over 0.6, the blocked gcells, the clock
  rule share and the spread each moved it by under half a point.
- Smaller gcells were routed but not judged, for the reasons above. The track
  split is a workaround in a scratch database, and the finer route's capacity
  per layer was matched only through the layer adjustment.
- The coefficients were fitted on full run 7 itself, and the held-out halves
  show that they carry across nets of one run, not across runs. The best set
  has 30 layer coefficients, and some correlated pairs have opposite signs
  (the M6 constant of 0.147 against -0.223 on the layer above), so a run with
  another layer mix may move them. Usage and pins alone (86.3%) need 15 layer
  coefficients, and only the M5 pin slope among them is negative.
- The best set is the one the flow now keeps. Its estimator
  (``flow/grt_parasitics.py``) computes the same features after the stage's
  last incremental route, takes 45 s for all nets on full run 7, and its own
  fit of the set gives 87.5% on the same nets (run record "Global-route
  capacitance model on full run 7"). Its cell area is taken over each gcell's
  own area, which differs from 0.325 um2 only at the die's edge.
- The check was seen to refuse a bad input: an extraction cut at 120 MB gives
  ``cap-density: FAIL ... is cut short: 87762 *D_NET, 87761 *END``, and a
  missing SPEF, database or dump gives FAIL as well.
- Build outputs are not committed. The per-net figures are in the work
  folder's ``nets.npz`` and ``gcells.npz``.
