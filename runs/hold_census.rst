Hold buffer census: full runs 3 and 8 and the clock trunk trial
===============================================================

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

Full run 8
----------

Full run 8 (commit fac35d4, the closing run of release 1.1) has the trunk
tree with its leaf reach and the SRAM lead of the trunk trial, and the
global-route capacitance model. Its stage logs report 7,510 hold buffers
(5,742 at the tree stage and 1,768 at global route), and its final layout
contains 8,178. This section counts them by stage, sorts them as above, and
counts the scan links and the slack that each would have without its hold
buffers.

Hold buffers by stage
~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_count.tcl`` reads every database in turn and the stage logs,
and counts each instance whose last name part is ``holdN``. The resizer puts a
hold buffer at the level of the hierarchy where it repairs, so 725 of the tree
stage's buffers are named inside a module (``g_slice[2].u_slice/hold12236``).
The census before this run matched ``hold*`` on the whole name and would have
missed them. It now matches the last name part as well.

.. code-block:: text

   HOLD_COUNT_RESULTS=$B/flow/results/asap7/gokyo_clic/base HOLD_COUNT_LOGS=$B/flow \
     openroad -exit -no_init -threads 1 scripts/hold_count.tcl

.. code-block:: text

   hold-count: stage      logged  present    added  removed  resized   area_um2
   hold-count: 4_cts        5742     6410     6410        0        0     467.29
   hold-count: 4_cts: the log reports 5742 in 1 lines, the database gained 6410 against the one before
   hold-count: 5_1_grt      1768     8178     1768        0       99     597.09
   hold-count: 5_4_eco         0     8178        0        0        0     597.09
   hold-count: 6_final         0     8178        0        0        0     597.09
   hold-count: 8178 hold buffers in the last database, 7510 reported by the logs

The count takes 8 seconds. It stops on a file that is missing or empty, a
database that cannot be read and an RSZ-0032 line it cannot parse. Given a
tree database cut to its first megabyte, it refused:

.. code-block:: text

   hold-count: FAIL build/dev/census8/bad/4_cts.odb cannot be read: odb file build/dev/census8/bad/4_cts.odb is invalid: basic_ios::clear: iostream error: iostream error

The tree stage's log undercounts. Its one hold repair ran two passes, and the
buffer column of its table starts again at the second pass while the area and
the total negative slack carry on:

.. code-block:: text

         360 |       0 |     663 |            0 |    +0.2% | -24.054 | -1332.085 | u_front/u_decoder/ref_word[23]$_DFF_P_/D
         370 |       0 |      10 |            0 |    +0.2% | -24.054 | -1291.849 | u_front/u_decoder/ref_word[23]$_DFF_P_/D
   ...
       final |       0 |    5742 |            0 |    +1.9% |  15.000 |   0.000 | u_front/u_ring/g_word[12].word_even[24]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 5742 hold buffers.

RSZ-0032 gives the second pass alone. The first pass placed the other 668
(663 by iteration 360). The names run from ``hold10457`` to ``hold16867`` with
a single gap, so all 6,410 come from this one repair. Global route's 1,768
match the database exactly, with one pass. No later stage removed or renamed
a hold buffer: the ECO stage had nothing to fix, and the final database holds
the same 8,178 names as global route's. Global route's repair resized 99
of the tree stage's buffers (from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L,
BUFx3_ASAP7_75t_L or BUFx12f_ASAP7_75t_L). The baseline for the targets is
therefore 8,178 hold buffers in the final layout, 597.1 um2. Full run 3's
difference (8,291 logged against 9,542 present) is likely the same restarted
count, but its log was not read again.

How the census was run
~~~~~~~~~~~~~~~~~~~~~~

The census folder build/dev/census8/flow holds links to full run 8's
databases and a copy of its 3_place.sdc. Each run used two threads:

.. code-block:: text

   make FLOW_BUILD=build/dev/census8/flow NUM_CORES=2 orfs-run RUN_SCRIPT=$PWD/scripts/hold_census.tcl \
     HOLD_CENSUS_DB=4_cts.odb HOLD_CENSUS_OUT=OUT/cts.tsv HOLD_CENSUS_LINKS=OUT/cts_links.tsv
   make FLOW_BUILD=build/dev/census8/flow NUM_CORES=2 orfs-run RUN_SCRIPT=$PWD/scripts/hold_census.tcl \
     HOLD_CENSUS_DB=5_1_grt.odb HOLD_CENSUS_EARLIER=OUT/cts.tsv HOLD_CENSUS_OUT=OUT/grt.tsv \
     HOLD_CENSUS_LINKS=OUT/grt_links.tsv

They took 13 and 11 minutes. Both read the placement estimate, as the tables
of full run 3 do. A third run (one thread) read global route's own
parasitics instead (``HOLD_CENSUS_SPEF_SLOW`` and ``HOLD_CENSUS_SPEF_FAST``
set to 5_1_grt_slow.spef and 5_1_grt_fast.spef), for the scan links' slack at
that stage, and was stopped once it had written its link tables. The final database adds no hold buffer and was not run. Run 8's
tree has 8 core_clk taps with 999 to 3,642 registers and SRAMs each and 5
fe_clk taps (629, 94, 1, 3 and 3), the same as the trunk trial.

A scan link is a scan flop's SI pin together with what drives it through
buffers alone: the previous flop's QN (or Q), or a scan input port. Each
link's relation is taken from its two flops as for the buffers above. Its
hold slack is the worst at the fast corner on its SI pin, from one search over
all links. Its bare slack takes out the cell delay of each hold buffer on that
path, read from the same path as the buffer's output arrival less its input
arrival. The wires on either side of a buffer stay in, because a link without
the buffer still needs about that length of wire. A link without a hold
buffer has its own slack as its bare slack.

.. code-block:: text

   hold-census: 19132 scan links, 0 scan inputs driven through logic
   hold-census: links all               19132 links,   3778 with hold buffers (3778 last buffered at this stage),   3960 hold buffers, bare slack from margin to 15 ps 0:3649 2:3628 4:3580 6:3473 8:3264 10:2656 12:1373 14:78
   hold-census: 6410 buffers classified, 1108 through a search of their own, 0 with no hold path, 411 reaching endpoints of more than one kind
   hold-census: 8178 buffers classified, 1414 through a search of their own, 0 with no hold path, 540 reaching endpoints of more than one kind

Hold buffers by path
~~~~~~~~~~~~~~~~~~~~

The global-route column holds only the buffers that global route added.

.. list-table:: Hold buffers of full run 8 by branch relation and endpoint
   :header-rows: 1

   * - Relation
     - Endpoint
     - Tree
     - Global route
   * - same leaf
     - shift
     - 51
     - 262
   * - same leaf
     - data
     - 1
     - 9
   * - same gate
     - shift
     - 2,012
     - 573
   * - same gate
     - data
     - 183
     - 109
   * - same branch
     - shift
     - 1,440
     - 357
   * - same branch
     - data
     - 548
     - 176
   * - different branch
     - shift
     - 164
     - 24
   * - different branch
     - data
     - 1,536
     - 233
   * - input port
     - data
     - 475
     - 25
   * - all
     -
     - 6,410
     - 1,768

.. list-table:: Hold buffers of full run 8 by the capture clock's arrival less the launch clock's (FF)
   :header-rows: 1

   * - Difference
     - Tree
     - Global route
   * - below 0 ps
     - 1,966
     - 686
   * - 0 to 20 ps
     - 3,955
     - 1,055
   * - 20 to 40 ps
     - 14
     - 2
   * - input port
     - 475
     - 25

The tree stage's figures follow the trunk trial's: 3,667 of its 6,410
buffers end on a scan input, and none serves a path whose clocks lie more
than 40 ps apart. Global route added 262 buffers on same-leaf scan links,
where the tree stage had added 51.

Scan links
~~~~~~~~~~

.. list-table:: Scan links of full run 8 and their hold buffers
   :header-rows: 1

   * - Relation
     - Links
     - With hold buffers after the tree
     - Hold buffers after the tree
     - With hold buffers after global route
     - Hold buffers after global route
   * - same leaf
     - 10,540
     - 52
     - 52
     - 320
     - 320
   * - same clock gate
     - 5,005
     - 2,227
     - 2,284
     - 2,835
     - 2,944
   * - same branch (tap)
     - 3,429
     - 1,401
     - 1,452
     - 1,742
     - 1,810
   * - different branches
     - 150
     - 98
     - 172
     - 105
     - 197
   * - scan input port
     - 8
     - 0
     - 0
     - 0
     - 0
   * - all
     - 19,132
     - 3,778
     - 3,960
     - 5,002
     - 5,271

The scan links carry 5,271 of the final layout's 8,178 hold buffers (64%).
More than half the links already stay on one leaf, and few of those need a
buffer. The buffered links are those between leaves of one clock gate or of
one tap, where the capture clock comes up to 20 ps after the launch clock.

The next tables count the links whose bare slack lies between a candidate
margin and the present 15 ps. Those links got a buffer at 15 ps and would
need none at the candidate margin. The tree stage's links are timed on the
placement estimate, global route's on its own parasitics, each as the stage
repaired them.

.. list-table:: Scan links with a bare slack at FF from the margin to 15 ps, tree stage (full run 8)
   :header-rows: 1

   * - Relation
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
   * - same leaf
     - 52
     - 52
     - 52
     - 52
     - 52
     - 52
     - 52
     - 35
   * - same clock gate
     - 2,234
     - 2,232
     - 2,226
     - 2,183
     - 2,078
     - 1,706
     - 891
     - 33
   * - same branch (tap)
     - 1,342
     - 1,329
     - 1,292
     - 1,232
     - 1,131
     - 897
     - 429
     - 10
   * - different branches
     - 21
     - 15
     - 10
     - 6
     - 3
     - 1
     - 1
     - 0
   * - all
     - 3,649
     - 3,628
     - 3,580
     - 3,473
     - 3,264
     - 2,656
     - 1,373
     - 78

.. list-table:: Scan links with a bare slack at FF from the margin to 15 ps, global route on its own parasitics (full run 8)
   :header-rows: 1

   * - Relation
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
   * - same leaf
     - 324
     - 324
     - 324
     - 324
     - 324
     - 324
     - 319
     - 178
   * - same clock gate
     - 2,828
     - 2,823
     - 2,788
     - 2,701
     - 2,417
     - 1,821
     - 771
     - 53
   * - same branch (tap)
     - 1,676
     - 1,642
     - 1,598
     - 1,510
     - 1,315
     - 964
     - 393
     - 25
   * - different branches
     - 21
     - 12
     - 8
     - 4
     - 2
     - 2
     - 1
     - 0
   * - all
     - 4,849
     - 4,801
     - 4,718
     - 4,539
     - 4,058
     - 3,111
     - 1,484
     - 256

A buffered link's bare slack has a median of 14.1 ps on one leaf, 11.6 ps
behind one clock gate, 11.0 ps on one tap and -5.2 ps between taps at the tree
stage, and the hold buffers of a link add a median of 13.8 to 15.2 ps
(27.6 ps between taps, where a link has up to three). A link without a buffer has a median slack of 18.6 ps on one
leaf. Below 0 ps lie 137 links at the tree stage and 159 at global route,
which need a buffer at any margin. Above the present margin, 2,121 links at
the tree stage and 2,130 at global route lie between 15 and 16 ps, so a
higher margin would buffer many links at once.

The per-endpoint losses (runs/stage_loss.rst) set the tree stage's margin at
12 ps and leave global route's at 15 ps. At 12 ps, 1,373 of the tree stage's
3,778 buffered links would need no buffer there. Global route would then see
some of them under its own 15 ps and buffer them itself.

Not checked in full run 8
~~~~~~~~~~~~~~~~~~~~~~~~~

- The bare slack is an estimate from the buffered path. Taking a buffer out
  also lightens the load on the launching flop and shortens the link's wire
  by the detour to the buffer, and neither was modelled. No database with
  the buffers removed was timed.
- The tree stage's margin was not tried. How many of the 1,373 links global
  route would buffer again is not known until a run repairs to the new
  margins.
- The buffer tables read the placement estimate for the global-route
  database too, as for full run 3. The global-route session on its own
  parasitics was used for the links only.
- Full run 3's logs were not read again, so the cause of its difference
  between logged and present buffers is not confirmed.
