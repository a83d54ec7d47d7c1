Hold buffer census: full run 3 and the clock trunk trial
========================================================

Full run 3's tree stage reported 8,291 hold buffers and its global route
1,525. The clock trunk trial (commit 55d995f, on full run 3's placement)
reported 5,594 at the tree stage. This record sorts every hold buffer by the
path it serves: where that path's launch and capture registers sit on the
clock tree, what kind of pin it ends on, and how much later the capture clock
arrives than the launch clock at the fast corner. Nothing in the flow was
changed.

How the census was made
-----------------------

``scripts/hold_census.tcl`` runs in OpenROAD on one database. It loads the
database with the flow's environment, reads the constraints as the tree stage
does (``cts_post::read_constraints``: flow/flow.sdc, then flow/tree.sdc with
the tree marked as built, then the placement estimate), and takes every
instance named ``hold*``. For each buffer it follows the output forward
through buffers and inverters to the endpoints. Where only endpoints are
reached, the buffer's path is the worst hold path among those endpoints' own
worst paths that pass through it. Where the buffer also feeds logic, the
timer searches the worst hold path through the buffer itself, because a worse
path can run through that logic. Each buffer is then counted once, by that
path. flow/tree.sdc now also bounds the reset ports for setup (commit
ddafd22), which full run 3 did not have; it adds no hold constraint.

The database folder holds links to the run's databases and a copy of its
3_place.sdc. Each run used two threads and two CPUs, one OpenROAD session at a
time:

.. code-block:: text

   taskset -c 12,13 make FLOW_BUILD=DIR NUM_CORES=2 orfs-run RUN_SCRIPT=$PWD/scripts/hold_census.tcl \
     HOLD_CENSUS_DB=4_cts.odb HOLD_CENSUS_OUT=OUT/cts.tsv
   taskset -c 12,13 make FLOW_BUILD=DIR NUM_CORES=2 orfs-run RUN_SCRIPT=$PWD/scripts/hold_census.tcl \
     HOLD_CENSUS_DB=5_1_grt.odb HOLD_CENSUS_EARLIER=OUT/cts.tsv HOLD_CENSUS_OUT=OUT/grt.tsv

``HOLD_CENSUS_EARLIER`` names the tree stage's list, so that the global-route
run counts only the buffers that global route added. The runs took 13.6 and
14.2 minutes on full run 3 and 5.5 and 6.2 minutes on the trial.

Branches
~~~~~~~~

A register's branch is found by walking its clock pin back to the clock port
through buffers, inverters and clock gates.

- On the trial's tree it is the trunk net nearest the register, which is one
  of the trunk's taps (8 on core_clk, 5 on fe_clk).
- The stock tree of full run 3 has no trunk. The builder splits core_clk at
  its root into a register tree and a tree for the clock gates and SRAMs, so
  the branch is the deepest net driven by a ``clkbuf_L_*`` buffer with L of
  3 or less, ahead of any clock gate. That gives 8 branches on the register
  tree (H-tree level 3), 4 on the gate tree (it stops at level 2) and 4 on
  fe_clk.

.. list-table:: Branches and the registers and SRAMs behind them
   :header-rows: 1

   * - Tree
     - core_clk branches
     - fe_clk branches
   * - Full run 3 (stock)
     - 8 register-tree branches with 454 to 1,570 each (6,675 in all), 4
       gate-tree branches with 1,426 to 3,636 (11,735)
     - 4, with 355, 242, 131 and 2
   * - Trunk trial
     - 8 taps with 999 to 3,642 (18,410)
     - 5, with 629 (west end), 94 (east end) and 1, 3 and 3 (side taps)

Each path then gets one relation, the first that holds: a port at either end,
launch and capture on the same leaf net, behind the same clock gate, on the
same branch, or on different branches. No path joined the two clocks. The
arrival difference is the capture register's clock arrival less the launch
register's, both the early arrival at the fast corner (capture later means
hold risk).

Hold buffers in the databases
-----------------------------

The resizer's counts and the instances in the databases do not agree. The
census counts the instances. Every buffer of the tree stage is still present
after global route in both runs.

.. list-table::
   :header-rows: 1

   * - Database
     - ``RSZ-0032`` in the stage log
     - ``hold*`` instances
     - Added at this stage
   * - Full run 3, 4_cts.odb
     - 8,291
     - 9,542
     - 9,542
   * - Full run 3, 5_1_grt.odb
     - 1,525
     - 10,782
     - 1,240
   * - Trunk trial, 4_cts.odb
     - 5,594
     - 5,724
     - 5,724
   * - Trunk trial, 5_1_grt.odb
     - 1,487
     - 6,942
     - 1,218

Results
-------

From the census logs:

.. code-block:: text

   hold-census: 9542 buffers classified, 1032 through a search of their own, 0 with no hold path, 586 reaching endpoints of more than one kind
   hold-census: 10782 buffers classified, 1113 through a search of their own, 0 with no hold path, 650 reaching endpoints of more than one kind
   hold-census: 5724 buffers classified, 397 through a search of their own, 0 with no hold path, 422 reaching endpoints of more than one kind
   hold-census: 6942 buffers classified, 462 through a search of their own, 0 with no hold path, 555 reaching endpoints of more than one kind

Shift is a scan input (SI), data a functional D pin. No buffer's worst path
ended on an SRAM pin or an output port. The global-route columns hold only
the buffers that global route added.

.. list-table:: Hold buffers by branch relation and endpoint
   :header-rows: 1

   * - Relation
     - Endpoint
     - Full run 3, tree
     - Full run 3, global route
     - Trunk trial, tree
     - Trunk trial, global route
   * - same leaf
     - shift
     - 107
     - 78
     - 97
     - 55
   * - same leaf
     - data
     - 2
     - 3
     - 1
     - 3
   * - same gate
     - shift
     - 2,019
     - 521
     - 1,993
     - 506
   * - same gate
     - data
     - 191
     - 93
     - 186
     - 86
   * - same branch
     - shift
     - 2,631
     - 252
     - 1,455
     - 307
   * - same branch
     - data
     - 1,038
     - 97
     - 419
     - 60
   * - different branch
     - shift
     - 1,390
     - 80
     - 169
     - 31
   * - different branch
     - data
     - 1,659
     - 71
     - 931
     - 136
   * - input port
     - data
     - 505
     - 45
     - 473
     - 34
   * - all
     -
     - 9,542
     - 1,240
     - 5,724
     - 1,218

.. list-table:: Hold buffers by the capture clock's arrival less the launch clock's (FF)
   :header-rows: 1

   * - Difference
     - Full run 3, tree
     - Full run 3, global route
     - Trunk trial, tree
     - Trunk trial, global route
   * - below 0 ps
     - 1,708
     - 464
     - 1,803
     - 508
   * - 0 to 20 ps
     - 4,171
     - 622
     - 3,434
     - 674
   * - 20 to 40 ps
     - 927
     - 16
     - 14
     - 2
   * - 40 to 60 ps
     - 487
     - 16
     - 0
     - 0
   * - 60 to 100 ps
     - 1,322
     - 69
     - 0
     - 0
   * - 100 ps or more
     - 422
     - 8
     - 0
     - 0
   * - input port
     - 505
     - 45
     - 473
     - 34

.. list-table:: Hold buffers by the clock gates on the launch and capture sides
   :header-rows: 1

   * - Gates
     - Full run 3, tree
     - Full run 3, global route
     - Trunk trial, tree
     - Trunk trial, global route
   * - none (or a port)
     - 4,629
     - 397
     - 1,986
     - 383
   * - one gate on both sides
     - 2,290
     - 652
     - 2,272
     - 631
   * - capture side only
     - 355
     - 63
     - 70
     - 4
   * - launch side only
     - 266
     - 8
     - 17
     - 13
   * - a different gate on each side
     - 2,002
     - 120
     - 1,379
     - 187

By startpoint, 273 of full run 3's tree-stage buffers and 60 of its
global-route ones sit on read paths launched by an SRAM (``rd_out`` to the
slice's ``buffer_word`` registers, whose clocks arrive 61 to 94 ps after the
macro's, 78 ps at the median). The tree stage had set each macro's lead
over its slice's mean to 41.8 to 54.2 ps (design review item R12), so these
registers came later than their slice's mean. The trial has no buffer on
these paths.

What the census shows
---------------------

The trunks removed the buffers that served skew. Full run 3 had 3,158
tree-stage buffers on paths whose capture clock came 20 ps or more after the
launch clock, 2,395 of them between branches; the trial has 14, all within
20 to 40 ps. Different-branch paths fell from 3,049 to 1,100 buffers, and
those left are between neighbouring taps with less than 20 ps between the
clocks (371 from tap 4 to tap 3, 300 from tap 5 to tap 6). Paths between a
gated and an ungated register fell from 621 to 87, since the stock tree split
those two kinds of sink at its root.

What remains does not depend on the tree. In both runs about 5,200 to 5,900
tree-stage buffers serve paths whose clocks arrive within 20 ps of each other
or capture first, and 3,714 of the trial's 5,724 end on a scan input. A
same-leaf scan link of full run 3 shows why (``report_checks -path_delay min
-through hold14905/Y`` on 4_cts.odb):

.. code-block:: text

            20.9    0.0  263.3 ^ g_slice[2].u_slice/u_fir/older[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      1.1   13.0   29.7  293.0 v g_slice[2].u_slice/u_fir/older[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      0.8    5.4   14.2  307.1 v hold14905/Y (BUFx2_ASAP7_75t_R)
             5.4    0.0  307.2 v g_slice[2].u_slice/u_fir/older[9]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                  301.5  301.5   clock network delay (propagated)
                    8.0  309.5   clock uncertainty
                  -37.4  272.1   clock reconvergence pessimism
                    7.0  279.1   library hold time
                          28.1   slack (MET)

The link needs 15.8 ps of data delay after the launch clock (0.8 ps of
derated skew, 8 ps of uncertainty, 7 ps of library hold). The flop's own
29.7 ps leaves about 14 ps of slack, just under the flow's 15 ps hold repair
margin (``HOLD_SLACK_MARGIN``), so one buffer was added. The 505 and 473
input-port buffers (``ul_data``, ``ref_data``) follow from the port budgets,
which take the minimum input delay of 0 from the port registers' mean
arrival.

Global route added nearly the same number in both runs (1,240 and 1,218),
mostly scan links behind one gate or on one branch with less than 20 ps
between the clocks.

Not checked
-----------

- The arrivals come from the placement estimate for all four databases, as
  the tree stage reads them. Global route repaired hold on its own parasitics,
  so its columns may sort a few buffers differently.
- Each buffer is counted by its worst hold path alone. Between 422 and 650
  buffers in each database reach endpoints of more than one kind, and the
  tables count only the kind where that path ends.
- The slack that a path would have without its buffers was not measured. The
  reading that the 15 ps margin drives the short links rests on the one path
  above.
- The difference between the resizer's counts and the instances was not
  traced in the resizer.
- The stock branches are coarser on the gate tree (quarters of the strip)
  than on the register tree (eighths), so the two trees' same-branch counts
  are comparable only roughly.
- The trial's global route ran with the stage margins of commit 91a99ca (75
  ps setup repair margin against full run 3's 20 ps), so its global-route
  column is not a like-for-like comparison.
- No routed or extracted database was examined, and no sign-off was run.
- The census stops with a failure where a clock pin reaches no clock port.
  No database here had one, so that branch has not been seen to fire. A
  database without hold buffers (3_place.odb) stops it with an error.
