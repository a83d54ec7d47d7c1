Stage margins by mode on full run 3
===================================

The flow times one merged constraint set (flow/flow.sdc with flow/tree.sdc),
so no stage report of full run 3 showed the shift-mode miss that sign-off
found: the merged set bounds the reset ports by 2 ns, the shift mode by its
1 ns crossing bound. The margin check then compared every stage with the
worst extracted slack of either mode, and counted that miss as a loss of
every stage. The tree, global-route and routed stages now get a report of
their own in each sign-off mode, and the check compares each mode with the
same mode of the sign-off run.

How it was run
--------------

``flow/mode_report.sh`` (commit c34e765) on full run 3's databases, three
sessions of one thread at a time, build folder build/dev/modes. Each session
reads one corner's libraries, the stage's database and parasitics, and
constraints/func.sdc or constraints/shift.sdc:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Parasitics
     - Time for four sessions
   * - tree
     - 4_cts.odb
     - placement estimate from the layer table
     - 153 s
   * - global route
     - 5_1_grt.odb
     - 5_1_grt_slow.spef and 5_1_grt_fast.spef
     - 139 s
   * - routed
     - 6_final.odb
     - 6_final.spef at both corners
     - 176 s

The routed figures come from the final database and the SPEF that the final
stage extracted from it with the kit's rules, because that pair is what
sign-off reads, and 6_final.spef does not fit 5_route.odb: the final stage
renames one net there (``final: 1 nets renamed apart from instances``). The
wiring of the two databases is the same, so a second extraction of
5_route.odb would add only its run time. The kit has one set of extraction
rules, so the fast corner reads the same SPEF. Each session peaked at 1.6
(tree) to 2.2 GB (routed).

Results
-------

Slack in ps, setup at the slow corner against sign-off at SS, hold at the
fast corner against sign-off at FF. Loss is the stage's figure less
sign-off's, in the same mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup
     - func loss
     - shift setup
     - shift loss
     - func / shift hold
     - hold loss
     - Setup margin
   * - tree
     - 1.6
     - 48.4
     - -155.7
     - -38.4
     - 11.7 / 11.7
     - 5.7
     - 60
   * - global route
     - 21.5
     - **68.3**
     - -149.3
     - -32.0
     - 9.3 / 9.3
     - 3.4
     - 40
   * - routed
     - -46.8
     - 0.0
     - -117.3
     - 0.0
     - 6.0 / 6.0
     - 0.0
     - 25
   * - sign-off (signoff_run3b)
     - -46.8
     -
     - -117.3
     -
     - 6.0 / 6.0
     -
     -

The routed report equals sign-off in all eight figures (to 0.1 ps), with the
same worst endpoints, so the session set-up matches sign-off's. TNS and
failing endpoints follow the same pattern: func -386.8 ps over 22 endpoints
once routed and none before; shift one endpoint at every stage. The
shift-mode miss is visible from the tree on:

.. code-block:: text

   mode-report: stage=cts mode=shift corner=slow check=setup parasitics=placement worst_ps=-155.7 tns_ps=-155.7 violations=1 endpoint=u_cleaned_fifo/u_wr_reset_sync/stage_q[0]$_DFF_P_/D startpoint=core_rst_n
   mode-report: stage=grt mode=shift corner=slow check=setup parasitics=5_1_grt_slow.spef worst_ps=-149.3 tns_ps=-149.3 violations=1 endpoint=u_cleaned_fifo/u_wr_reset_sync/stage_q[0]$_DFF_P_/D startpoint=core_rst_n
   mode-report: stage=route mode=shift corner=slow check=setup parasitics=6_final.spef worst_ps=-117.3 tns_ps=-117.3 violations=1 endpoint=u_cleaned_fifo/u_wr_reset_sync/stage_q[0]$_DFF_P_/D startpoint=core_rst_n

Against the old comparison with the merged figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Merged figure against -117.3 ps
     - func, per mode
     - shift, per mode
   * - tree
     - +2.2, loss 119.5 (fail)
     - loss 48.4 (ok)
     - loss -38.4 (ok)
   * - global route
     - +14.9, loss 132.2 (fail)
     - loss 68.3 (fail)
     - loss -32.0 (ok)
   * - routed
     - -46.8, loss 70.5 (fail)
     - loss 0.0 (ok)
     - loss 0.0 (ok)

Global route's functional loss
------------------------------

The one loss over its margin is global route in the functional mode. The
path that sign-off finds worst, ``u_front/u_pacer/window_start`` to
``slot_value[38]``, had 42.6 ps at global route and -46.8 ps extracted. Its
data path grew by 94.9 ps, 78 ps of it on the last two stages of the
window_start buffer tree (``place9269``, 84 loads, and the OA211 behind it),
while the net's capacitance rose only 6% (47.8 to 50.7 fF). That points to
the wire delay to the far sink, which the global-route estimate puts lower,
rather than to the load. The clock
does not explain it: the launch clock came 33.2 ps earlier and the capture
clock 25.7 ps earlier than at global route, which gave the path 7.5 ps back.

Tool traps found
----------------

- The kit's clock-gate views make the clock's falling arc conditional on ENA
  or SE. With scan_en held at 1, OpenSTA then passes no clock through the
  gates: with the kit's views the shift mode left 18,809 endpoints
  unconstrained at the tree stage, and the routed shift setup read -129.6 ps
  against sign-off's -117.3 ps. The report reads run-time copies of those
  views without the condition, and refuses any unclocked register or
  unconstrained endpoint.
- The global-route SPEF carries ``fe_clk_cleaned_port_delay_1``, a net named
  like its driving buffer, and its internal nodes read as that buffer's pins,
  so the net is left unannotated. The report renames the net, as the final
  stage does, and reads its section again under the new name. flow/grt_post.tcl
  should rename such nets before it writes the SPEF.

What was not checked
--------------------

The typical corner has no stage report. The floorplan and placement stages
keep their merged figure against the worst of both modes; the floorplan's
figure (-77,968.4 ps) makes its comparison empty. The Makefile lines that
run the report after each stage were run through flow/stage.sh on the tree
stage in a build folder of their own, not in a full run. No hold margin
exists in the margin table, so the hold losses are shown and not judged.
