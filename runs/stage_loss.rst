Stage losses per endpoint on full run 8
=======================================

The tree and global-route stages repair hold at the fast corner and setup at
the slow corner on their own parasitics, and sign-off then times the routed
layout on its own extraction. A stage's repair margin must cover what each
endpoint loses between the two. Until now the margins rested on the worst
slack of a stage against the worst slack of sign-off, which says nothing
about the other endpoints. This record measures the loss of every endpoint
on full run 8 (commit fac35d4) and derives the hold margins and the
global-route setup target from it. Nothing in the flow was changed.

How it was run
--------------

``scripts/stage_loss.py`` runs one OpenROAD session of
``scripts/stage_loss.tcl`` for each stage, mode and corner, twelve in all,
two at a time with one thread each, in build/dev/census8/loss:

.. code-block:: text

   python3 scripts/stage_loss.py --results $B/flow/results/asap7/gokyo_clic/base \
     --logs $B/flow/logs/asap7/gokyo_clic/base --signoff $B/signoff/gokyo_clic \
     --work build/dev/census8/loss --jobs 2 --threads 1

with ``B`` the build folder of full run 8. A session writes the worst path
of every endpoint (check, slack, startpoint and the cells on the way) and the
master and clock path of every cell. The sessions read:

.. list-table::
   :header-rows: 1

   * - Session
     - Database and parasitics
     - Libraries and constraints
     - Time
   * - tree stage
     - 4_cts.odb with the placement estimate, as the tree stage reads it
     - flow/mode_report.tcl, with the libraries and clock-gate copies of the
       run's own mode report
     - 1.6 min
   * - global route
     - 5_1_grt.odb with 5_1_grt_fast.spef or 5_1_grt_slow.spef
     - as above
     - 1.6 min
   * - sign-off FF and SS
     - sign-off's copy of 6_final.odb (the layout it flattens for its own
       use) with its FF.spef or SS.spef
     - the libraries named in sign-off's timing script for that mode and
       corner, read as that script does
     - 2.4 min

A tree session peaked at 1.6 GB and a sign-off session at 2.4 GB.

The sign-off sessions read the SPEF with its own divider (``|``, since the
flat cell names hold slashes), then the mode's constraints with the clock
tree marked as built, propagated clocks, on-chip variation and the recovery,
removal and clock-gating checks, and then the SPEF again, because the port
budgets ask for arrivals while the constraints are read. Every session of a
stage turns on the same three checks after the mode report's timing.

Each worst slack equals sign-off's own figure in report.json and the stage's
own mode report, so the sessions time what sign-off and the stages timed:

.. code-block:: text

   stage-loss: sign-off func FF hold: 10.05 ps here, 10.05 ps in report.json, matches
   stage-loss: sign-off func SS setup: 33.30 ps here, 33.30 ps in report.json, matches
   stage-loss: sign-off shift FF hold: 10.05 ps here, 10.05 ps in report.json, matches
   stage-loss: sign-off shift SS setup: 39.32 ps here, 39.32 ps in report.json, matches
   stage-loss: cts func fast hold: 14.48 ps here, 14.5 ps in the stage's mode report, matches
   stage-loss: grt func fast hold: 14.14 ps here, 14.1 ps in the stage's mode report, matches
   stage-loss: grt func slow setup: 31.31 ps here, 31.3 ps in the stage's mode report, matches
   stage-loss: grt shift slow setup: 53.09 ps here, 53.1 ps in the stage's mode report, matches

The script stops where any of the twelve differs by more than 0.1 ps from
sign-off or 0.05 ps from the mode report. Given a copy of report.json with
the functional hold at FF raised to 12.5 ps, it refused:

.. code-block:: text

   stage-loss: sign-off func FF hold: 10.05 ps here, 12.50 ps in report.json, DIFFERS
   stage-loss: FAIL sign-off's func FF hold slack is not reproduced

Endpoints are matched by name. The loss of an endpoint is its slack at the
stage less its slack at sign-off, so a positive loss means sign-off reads it
worse. Where the worst path at either end runs through a cell that the stage
did not have, or through a cell resized after the stage, the endpoint is left
out, because the later repair would read as a gain. Nothing changed after
global route in full run 8 (the ECO stage printed ``eco: nothing to fix``),
so every global-route endpoint is compared:

.. list-table:: Endpoints compared
   :header-rows: 1

   * - Stage and check
     - Endpoints
     - Through a later cell
     - Through a resized cell
     - Compared
   * - tree, hold (func / shift)
     - 39,064 / 39,066
     - 2,181 / 2,192
     - 102 / 95
     - 36,781 / 36,779
   * - tree, setup (func / shift)
     - 39,091 / 39,089
     - 2,332 / 4,005
     - 2,298 / 1,306
     - 34,461 / 33,778
   * - global route, hold and setup
     - 39,064 to 39,091
     - 0
     - 0
     - all

Percentiles are by nearest rank.

Hold at FF
----------

The two modes time the same hold checks at FF (the shift mode has two more
endpoints), since the scan enable's case analysis leaves every check of the
scan flops in place, and their losses agree to 0.01 ps. The table gives the functional mode. The rows under 30 ps hold the
endpoints that lie within 15 ps of the 15 ps repair margin, the ones that a
margin decides.

.. list-table:: Hold loss at FF, ps (full run 8)
   :header-rows: 1

   * - Stage
     - Endpoints
     - Count
     - Mean
     - p50
     - p90
     - p99
     - p99.9
     - Max
   * - tree
     - all
     - 36,781
     - 0.35
     - 0.27
     - 2.78
     - 8.60
     - 14.32
     - 34.03
   * - tree
     - under 30 ps at the stage
     - 22,360
     - 0.51
     - 0.33
     - 2.29
     - 5.90
     - 11.25
     - 16.06
   * - global route
     - all
     - 39,064
     - -0.17
     - -0.06
     - 1.46
     - 4.56
     - 7.28
     - 11.48
   * - global route
     - under 30 ps at the stage
     - 24,423
     - -0.09
     - -0.05
     - 1.17
     - 3.44
     - 5.43
     - 9.14

The loss grows with the distance between the two registers on the tree,
because the tree stage's estimate of the clock wires decides the skew
between branches:

.. list-table:: Hold loss at FF by relation, ps (full run 8)
   :header-rows: 1

   * - Relation
     - Tree: count
     - Tree: p99
     - Tree: max
     - Global route: count
     - Global route: p99
     - Global route: max
   * - same leaf
     - 16,530
     - 3.32
     - 34.03
     - 16,756
     - 1.98
     - 8.16
   * - same clock gate
     - 5,566
     - 6.46
     - 19.49
     - 6,394
     - 3.35
     - 7.16
   * - same branch
     - 11,046
     - 10.48
     - 25.30
     - 11,887
     - 5.26
     - 11.48
   * - different branches
     - 3,311
     - 10.97
     - 17.22
     - 3,658
     - 6.33
     - 10.22
   * - port
     - 174
     - 10.92
     - 15.64
     - 213
     - 4.92
     - 5.68
   * - clock-gate enable
     - 154
     - 14.96
     - 23.06
     - 156
     - 5.17
     - 5.47

.. list-table:: Largest hold losses at FF from the tree stage, ps (full run 8)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Relation
     - Tree
     - Sign-off
     - Loss
   * - ``g_result_pipe[0].u_stage/out[70]$_DFF_P_/QN``
     - ``g_result_pipe[1].u_stage/out[70]$_DFF_P_/D``
     - same leaf
     - 64.01
     - 29.98
     - 34.03
   * - ``g_slice[1].u_slice/ul_out[57]$_DFF_P_/QN``
     - ``g_slice[1].u_slice/ul_out[43]$_DFF_P_/SI``
     - same leaf
     - 50.52
     - 20.63
     - 29.89
   * - ``g_slice[5].u_slice/u_lms/ring[51]$_DFF_P_/QN``
     - ``g_slice[5].u_slice/u_lms/taps[23]$_DFF_P_/D``
     - same leaf
     - 57.07
     - 30.07
     - 27.00
   * - ``g_slice[1].u_slice/ul_out[39]$_DFF_P_/QN``
     - ``g_slice[1].u_slice/ul_out[49]$_DFF_P_/SI``
     - same leaf
     - 47.91
     - 21.48
     - 26.43
   * - ``g_slice[1].u_slice/ul_out[50]$_DFF_P_/QN``
     - ``g_slice[1].u_slice/ul_out[40]$_DFF_P_/SI``
     - same leaf
     - 49.04
     - 23.51
     - 25.53
   * - ``g_slice[5].u_slice/u_lms/ring[51]$_DFF_P_/QN``
     - ``g_slice[5].u_slice/u_fir/job_taps[39]$_DFF_P_/D``
     - same branch
     - 45.07
     - 19.77
     - 25.30
   * - ``g_slice[1].u_slice/ul_out[49]$_DFF_P_/QN``
     - ``g_slice[1].u_slice/ul_out[50]$_DFF_P_/SI``
     - same leaf
     - 48.00
     - 22.79
     - 25.22
   * - ``g_slice[6].u_slice/u_port/select_add$_SDFF_PP0_/QN``
     - ``g_slice[6].u_slice/u_port/u_forward_gate/u_icg/ENA``
     - clock-gate enable
     - 174.44
     - 151.38
     - 23.06
   * - ``g_slice[2].u_slice/u_fir/accumulated_carry[30]$_DFF_P_/QN``
     - ``g_slice[2].u_slice/u_fir/increment_component[1]$_DFF_P_/SI``
     - same clock gate
     - 31.85
     - 12.37
     - 19.49
   * - ``g_slice[6].u_slice/u_port/select_add$_SDFF_PP0_/QN``
     - ``g_slice[6].u_slice/u_port/select_forward$_SDFF_PP0_/SI``
     - same leaf
     - 41.64
     - 23.39
     - 18.24

The two largest were traced in the databases. At the tree stage each
launching flop drove a second, long branch besides the short path (a scan
link into slice 0 on the first, an inverter on the second). Global route's
design-rule repair put a long-wire buffer on that branch (``wire16899``,
``wire16887``), so the flop then drove a lighter net and the short path
became faster: global route already reads 30.0 ps on the first, as sign-off
does. Such endpoints are kept, because their own cells did not change.

.. list-table:: Largest hold losses at FF from global route, ps (full run 8)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Relation
     - Global route
     - Sign-off
     - Loss
   * - ``g_slice[1].u_slice/ul_out[12]$_DFF_P_/QN``
     - ``g_slice[1].u_slice/ul_out[17]$_DFF_P_/SI``
     - same branch
     - 40.53
     - 29.05
     - 11.48
   * - ``g_slice[1].u_slice/ul_out[40]$_DFF_P_/QN``
     - ``g_slice[1].u_slice/ul_out[48]$_DFF_P_/SI``
     - same branch
     - 49.57
     - 39.14
     - 10.43
   * - ``g_slice[7].u_slice/ul_out[37]$_DFF_P_/QN``
     - ``g_slice[7].u_slice/ul_out[32]$_DFF_P_/SI``
     - same branch
     - 38.43
     - 28.08
     - 10.35
   * - ``u_front/u_interp/release_word[61]$_SDFFE_PP0P_/QN``
     - ``u_front/u_ring/g_word[17].word_odd[22]$_DFF_P_/D``
     - different branches
     - 68.06
     - 57.85
     - 10.22
   * - ``u_front/u_interp/release_word[68]$_SDFFE_PP0P_/QN``
     - ``u_front/u_ring/g_word[17].word_odd[29]$_DFF_P_/D``
     - different branches
     - 72.78
     - 62.89
     - 9.88
   * - ``g_slice[4].u_slice/u_port/buffer_word[15]$_DFF_P_/QN``
     - ``g_slice[4].u_slice/ul_out[15]$_DFF_P_/D``
     - same branch
     - 48.98
     - 39.42
     - 9.56
   * - ``u_front/u_interp/release_word[75]$_SDFFE_PP0P_/QN``
     - ``u_front/u_ring/g_word[17].word_odd[36]$_DFF_P_/D``
     - different branches
     - 85.51
     - 76.10
     - 9.41
   * - ``g_slice[4].u_slice/ul_out[57]$_DFF_P_/QN``
     - ``g_slice[5].u_slice/ul_out[57]$_DFF_P_/D``
     - different branches
     - 44.92
     - 35.58
     - 9.33
   * - ``g_slice[0].u_slice/ref_out[44]$_DFF_P_/QN``
     - ``g_slice[1].u_slice/ref_out[44]$_DFF_P_/D``
     - different branches
     - 22.58
     - 13.43
     - 9.14
   * - ``g_slice[1].u_slice/ul_out[55]$_DFF_P_/QN``
     - ``g_slice[1].u_slice/ul_out[18]$_DFF_P_/SI``
     - same branch
     - 44.18
     - 35.10
     - 9.08

The reference input's 37 port paths lose at most 5.2 ps of hold from global
route (``ref_data[12]`` to ``ref_word[12]``), and the tightest of them,
``ref_data[6]``, ends at 12.6 ps at sign-off.

Setup at SS
-----------

In the functional mode 3,888 endpoints have less than 200 ps at global
route. In the shift mode only the two reset port paths do (the worst,
``core_rst_n`` to ``u_cleaned_fifo/u_wr_reset_sync/stage_q[0]``, loses
13.8 ps), so the shift rows cover endpoints with nearly 9 ns to spare.

.. list-table:: Setup loss at SS, ps (full run 8)
   :header-rows: 1

   * - Stage and mode
     - Endpoints
     - Count
     - Mean
     - p50
     - p90
     - p99
     - p99.9
     - Max
   * - global route, func
     - all
     - 39,091
     - 2.01
     - 0.32
     - 9.30
     - 28.36
     - 39.67
     - 61.64
   * - global route, func
     - under 200 ps at the stage
     - 3,888
     - 8.03
     - 6.31
     - 22.29
     - 34.20
     - 51.02
     - 61.64
   * - global route, func
     - under 100 ps at the stage
     - 658
     - 7.39
     - 5.92
     - 18.69
     - 40.96
     - 48.14
     - 48.14
   * - global route, shift
     - all
     - 39,089
     - 2.23
     - 0.33
     - 10.31
     - 27.62
     - 39.43
     - 61.64
   * - tree, func
     - under 200 ps at the stage
     - 1,904
     - 14.78
     - 12.68
     - 45.64
     - 63.26
     - 75.26
     - 77.85

.. list-table:: Largest setup losses at SS from global route, func (full run 8)
   :header-rows: 1

   * - Startpoint at global route
     - Endpoint
     - Relation
     - Global route
     - Sign-off
     - Loss
   * - ``u_front/u_pacer/history_offset_q[1]$_SDFF_PP0_/QN``
     - ``u_front/u_pacer/slot_value[42]$_DFFE_PP_/D``
     - same branch
     - 108.10
     - 46.46
     - 61.64
   * - ``g_slice[6].u_slice/ul_out[20]$_DFF_P_/QN``
     - ``g_slice[7].u_slice/ul_out[23]$_DFF_P_/D``
     - different branches
     - 252.47
     - 197.00
     - 55.47
   * - ``u_front/u_pacer/history_offset_q[1]$_SDFF_PP0_/QN``
     - ``u_front/u_pacer/slot_value[46]$_DFFE_PP_/D``
     - same branch
     - 102.32
     - 47.60
     - 54.72
   * - ``g_slice[6].u_slice/ul_out[20]$_DFF_P_/QN``
     - ``g_slice[7].u_slice/ul_out[28]$_DFF_P_/D``
     - different branches
     - 249.55
     - 195.42
     - 54.14
   * - ``u_front/u_pacer/history_offset_q[1]$_SDFF_PP0_/QN``
     - ``u_front/u_pacer/slot_value[44]$_DFFE_PP_/D``
     - same branch
     - 101.66
     - 48.22
     - 53.43
   * - ``g_slice[6].u_slice/ul_out[20]$_DFF_P_/QN``
     - ``g_slice[7].u_slice/ul_out[29]$_DFF_P_/D``
     - different branches
     - 252.87
     - 200.33
     - 52.54
   * - ``g_slice[6].u_slice/ul_out[20]$_DFF_P_/QN``
     - ``g_slice[7].u_slice/ul_out[26]$_DFF_P_/D``
     - different branches
     - 260.03
     - 208.18
     - 51.85
   * - ``u_front/u_pacer/history_offset_q[1]$_SDFF_PP0_/QN``
     - ``u_front/u_pacer/slot_value[38]$_DFFE_PP_/D``
     - same branch
     - 101.60
     - 50.59
     - 51.02
   * - ``u_front/u_ring/read_slot[1]$_SDFFE_PP0P_/QN``
     - ``u_front/u_issue/ul_bus[93]$_SDFFE_PP0P_/D``
     - different branches
     - 125.22
     - 76.41
     - 48.81
   * - ``u_front/u_pacer/history_offset_q[1]$_SDFF_PP0_/QN``
     - ``u_front/u_pacer/slot_value[43]$_DFFE_PP_/D``
     - same branch
     - 99.06
     - 50.92
     - 48.14

The pacer's ``slot_value`` endpoints are the window-start buffer tree that
lost most from global route on full run 3 as well (runs/stage_margins.rst).
At sign-off their worst path starts at ``window_start`` instead, and every
cell on both paths is unchanged.

The reference input's port paths (design review item T9) gain from global
route to sign-off rather than lose: the 38 functional endpoints have a mean
loss of -2.1 ps and a largest of 1.7 ps (``ref_data[28]`` to
``ref_word[28]``). The five with the least slack all start at ``ref_data``
and end inside the decoder:

.. list-table:: Reference port paths with the least setup slack at SS, func (full run 8)
   :header-rows: 1

   * - Endpoint
     - Global route
     - Sign-off
     - Loss
   * - ``u_front/u_decoder/open_request$_DFF_P_/D``
     - 31.31
     - 33.30
     - -1.99
   * - ``u_front/u_decoder/sample_control$_DFF_P_/D``
     - 41.37
     - 43.42
     - -2.05
   * - ``u_front/u_decoder/ref_ready$_SDFF_PP0_/D``
     - 46.37
     - 48.12
     - -1.75
   * - ``u_front/u_decoder/marker_transfer$_DFF_P_/D``
     - 51.87
     - 52.66
     - -0.79
   * - ``u_front/u_decoder/word_transfer$_DFF_P_/D``
     - 57.19
     - 59.15
     - -1.96

Margins that follow
-------------------

A repair margin sets the slack at which the stage leaves the endpoints it
repairs, and each of them then loses its own amount. The tables below count,
for each candidate margin, the endpoints near the margin whose loss is larger
than the margin less sign-off's floor, that is, those that would end under the
floor had the repair left them exactly at the margin. The hold floor is the
block's +6 ps at FF in both modes. The setup floor is zero.

.. list-table:: Hold: endpoints under 30 ps whose loss exceeds the margin less 6 ps (full run 8, both modes)
   :header-rows: 1

   * - Margin, ps
     - 8
     - 10
     - 12
     - 14
     - 16
     - 18
     - 20
     - 22
     - 24
   * - tree (22,360 endpoints)
     - 2,726
     - 706
     - 210
     - 80
     - 42
     - 12
     - 4
     - 1
     - 0
   * - global route (24,423 endpoints)
     - 1,016
     - 134
     - 14
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0

.. list-table:: Setup, func: endpoints under 200 ps at global route whose loss exceeds the target (full run 8)
   :header-rows: 1

   * - Target, ps
     - 30
     - 35
     - 40
     - 45
     - 50
     - 55
     - 60
     - 65
     - 75
   * - global route (3,888 endpoints)
     - 94
     - 31
     - 22
     - 11
     - 4
     - 1
     - 1
     - 0
     - 0

The global-route hold repair is the last before routing, so its margin must
hold the floor on its own: 6 ps plus the largest loss among the endpoints near
the margin, 9.1 ps, to the whole ps gives **15 ps**, the present margin. At
15 ps two endpoints (9.14 and 9.08 ps of loss) would end up to 0.14 ps under
the floor if they sat exactly at the margin, which an ECO hold repair to the
floor can take. A margin of 16 ps would cover them at the price of a buffer
on up to 2,130 scan links whose bare slack at global route lies between 15
and 16 ps (runs/hold_census.rst).

The tree stage's hold repair is followed by global route's, which reads the
same endpoints with at most 9.1 ps of loss. The tree stage therefore needs to
cover the bulk and not the tail: 6 ps plus the 99th percentile of its loss
near the margin, 5.9 ps, gives **12 ps**. That leaves 210 of the 22,360
endpoints near the margin (1%) to global route, which added 1,768 buffers in
full run 8 against its limit of 3% of the cells. At the tree stage 1,373 scan
links have a bare slack between 12 and 15 ps (runs/hold_census.rst), so the
lower margin spares up to that many buffers there. Covering the tree stage's
largest loss alone (16.1 ps) would take 23 ps, more than today.

For setup, the global-route target must cover the largest loss of any
endpoint that can end near it. The largest among the 3,888 functional
endpoints under 200 ps is 61.6 ps, so a target of **65 ps** leaves none of
them under zero, against 75 ps now. The reference input's port paths do not
bind it. The tree stage's target stays as it is.

Not checked
-----------

- The figures come from one placement and one tree. A new scan order or new
  hold margins move endpoints, and the projections assume that an endpoint
  keeps its loss when the repair moves its slack to the margin.
- The tree stage's losses run across the global-route repair. The 2,283 hold
  endpoints whose paths global route changed are left out, so the tree
  figures describe paths that global route left alone.
- A hold buffer added beside a path changes its load but not its cells, and
  such endpoints are kept. Only each endpoint's worst path was compared.
- The typical corner was not compared, and the setup losses of the tree stage
  are shown but not used.
- The sign-off sessions find 1,439 drivers without parasitics, all of them the
  tree's dummy loads (``clkload*/Y``), whose outputs drive nothing.
- The constraints, flow/mode_report.tcl and the layer table were read from
  the present checkout, where they equal those of commit fac35d4.
