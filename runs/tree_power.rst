Clock tree power: lighter leaves
================================

The clock network drew 19.31 of the 56.77 mW that the standard cells drew on
the workload at TT in full run 8 (sign-off's power item). The block's power
target is 80.0 mW against full run 8's 80.8 mW with each SRAM once at 3 mW,
so about 0.8 mW has to come off, and most of it can only come from the tree.
This record finds where the clock power goes, changes the leaf level of the
tree in flow/clock_leaves.tcl, and judges the result at the tree stage and at
global route from full run 8's placement.

How the clock power is estimated
--------------------------------

Every figure below comes from one OpenROAD script in the build folder
(build/dev/treepower/clock_power.tcl). It reads the typical libraries that
sign-off's power run reads, the database and its parasitics, and sign-off's
port loads and driving cells. It applies full run 8's workload activity to
every pin whose name matches. It then sets the activity of every clock tree
pin itself: the clock's own activity from each port down to the clock gates,
and below each gate the activity that full run 8's workload gave that gate's
output. The builder's buffers below a gate get new names in every tree, so
this keeps the gated branches comparable between trees. The power of each
tree instance is split into internal power by kind of instance, and its
switching power into the wire, the register clock pins, the dummy loads'
pins and the other clock pins, in proportion to their capacitance.

At global route the script reads the stage's database and its model SPEF
(5_1_grt.odb, 5_1_grt_slow.spef); at the tree stage it reads 4_cts.odb with
the placement estimate. On full run 8's global-route database it gives
19.32 mW, against sign-off's 19.31 mW on the final layout and its own
extraction, and it counts the same 3,792 tree instances as sign-off's clock
group. The difference between a trial and full run 8 below is therefore a
like-for-like estimate.

Where the power goes
--------------------

Full run 8, global-route database and model SPEF, TT:

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - mW
   * - Leaf buffers, internal (all BUFx24)
     - 1,710
     - 8.17
   * - Buffers above the leaves, internal (BUFx24)
     - 356
     - 2.09
   * - Balancer's delay buffers, internal (BUFx24)
     - 91
     - 0.97
   * - Dummy loads, internal
     - 1,438
     - 1.49
   * - Trunk buffers, internal (BUFx24)
     - 32
     - 0.29
   * - Clock gates and SRAM clock buffers, internal
     - 164
     - 0.12
   * - Register clock pins, switching
     - 19,132
     - 2.31
   * - Dummy load pins, switching
     -
     - 0.85
   * - Other clock pins (buffers, gates, SRAMs), switching
     -
     - 1.45
   * - Wire, switching
     -
     - 1.56
   * - Leakage
     -
     - 0.03
   * - Clock network
     - 3,792
     - 19.32

The tree builder sized every buffer BUFx24 (``Root buffer is BUFx24``,
``Sink buffer is BUFx24``) and then added 1,438 dummy loads to the leaf nets
so that each leaf of a branch drives the same capacitance. A leaf drives
about twelve registers, 15 to 30 fF, where BUFx24 spends 2.25 fJ a transition
inside against 0.39 fJ for BUFx4 and 0.49 fJ for BUFx5. The leaf buffers and
the dummy loads together take 10.5 mW. The balancer's delay buffers that the
unequal taps cost (review item T3) take about 1 mW with their loads.

The change
----------

``leaves::repair`` keeps its three reach steps and then works on the leaf
level of the tree as built:

1. Record the slow-corner output arrival of every tree buffer.
2. Merge small leaves. A leaf gives its registers to the nearest leaf of the
   same branch (same clock gate or port, depth and polarity) whose slow
   arrival is within 3 ps of its own, when all registers of both stay within
   the 30 um reach of their median and the merged leaf has at most 16
   registers. The reach itself is unchanged.
3. Remove the dummy loads and the leaf buffers left without registers, with
   the resizer's dead-logic sweep. The step stops the stage if the sweep
   removes anything but buffers and inverters.
4. Size each leaf buffer to its own load. Every master from BUFx4 to BUFx24
   is tried on all leaves at once, and each leaf takes the weakest master that
   keeps its slow output arrival within 3 ps of the recorded one, with the
   slew at its farthest register at most 60 ps at SS. A leaf that no master
   brings within 3 ps takes the nearest. This is done twice, because the
   smaller leaf inputs lighten the nets above them.

The buffers above the leaves, the trunks and the taps are left as built, so
the latency of every branch stays as the builder balanced it.

Trials
------

All trials ran the tree stage from full run 8's placement (3_place.odb and
3_place.sdc), in build folders of their own, with two or three threads.

**Trial A** resized every tree buffer below the taps level by level from the
leaves up, 1,873 buffers on 8 levels. Each level settled its own arrival,
but the levels above it then moved it again:

.. code-block:: text

   leaves: 1873 tree buffers on 8 levels resized, slow arrival 12.8 ps from as built on average, worst +40.9 ps

It also stopped in the stage's ``repair_design``:

.. code-block:: text

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

**Trial B** gave every buffer above the leaves BUFx16f, which is faster than
BUFx24 below about 90 fF, and let the leaves absorb the gain, with merged
leaves of up to 24 registers. The tree above the leaves became so much faster
that most leaves were early even as BUFx4:

.. code-block:: text

   leaves: 624 of 1711 plain leaves merged into a neighbour of their branch, 5 tree buffers left without loads removed
   leaves: 1091 leaf buffers resized, slow arrival 22.9 ps from as built on average, worst -51.8 ps
   leaves: 879 leaf buffers BUFx4_ASAP7_75t_L

It stopped with the same ORD-2018. Both trials had destroyed the merged leaf
buffers and the dummy loads in the database. A session that had run
``repair_design`` once before the leaf step, as the tree stage has run the
builder's own repairs, reproduced the failure on full run 8's tree database:
``repair_design`` then ended in ``rsz::RepairDesign::repairDriver`` on a
driver that no longer existed, whether the instances were destroyed in the
database or through the timer. The resizer keeps its own list of drivers. Its
dead-logic sweep (``eliminate_dead_logic``) removes the same instances and
keeps that list, and ``repair_design`` then passed in the same session.

**Trial C** is the change above. It ran from commit 9cf9ba1's flow, which
repairs hold at the tree stage to 12 ps where full run 8 used 15 ps, so a
reference tree ran from the same commit with full run 8's leaf step.

Tree stage
----------

Trial C against full run 8's own tree stage and the reference:

.. code-block:: text

   leaves: 283 of 1711 plain leaves merged into a neighbour of their branch; farthest register now 30.0 um
   leaves: 1439 dummy loads, 284 buffers and inverters without loads and 0 other instances removed
   leaves: 1433 leaf buffers resized, slow arrival 3.1 ps from as built on average, worst -17.4 ps
   leaves: register clock-pin slew after the tree, slow corner estimate: worst 54.8 ps at g_slice[5].u_slice/ul_out[163]$_DFF_P_/CLK, 75 pins over 50 ps

The SRAM leads stay between 41.1 and 48.7 ps, and the front-end port groups
within 4.4 ps of their mean. Clock power is the estimate above on 4_cts.odb
with the placement estimate. Hold buffers are the stage's ``RSZ-0032`` count,
and setup and hold come from the stage's mode report (flow/mode_report.sh).

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Full run 8
     - Reference
     - Trial C
   * - Clock network at TT
     - 19.45 mW
     - 19.45 mW
     - 11.16 mW
   * - Leaf buffers
     - 1,710 BUFx24
     - 1,710 BUFx24
     - 1,433: 541 BUFx4, 485 BUFx5, 101 BUFx8, 33 BUFx12, 13 BUFx16f, 260 BUFx24
   * - Dummy loads
     - 1,438
     - 1,438
     - 0
   * - Clock buffers and inverters
     - 3,636, 1,228.2 um2
     - 3,636, 1,228.2 um2
     - 1,913, 462.3 um2
   * - Hold repair target
     - 15 ps
     - 12 ps
     - 12 ps
   * - Hold buffers inserted
     - 5,742
     - 2,524
     - 2,782
   * - Standard cells
     - 128,013, 19,000.8 um2
     - 124,794, 18,766.1 um2
     - 123,167, 18,007.8 um2
   * - func setup at SS, hold at FF
     - -4.8 ps, +14.5 ps
     - +5.7 ps, +11.4 ps
     - +9.4 ps, +10.0 ps
   * - shift setup at SS, hold at FF
     - +24.2 ps, +14.5 ps
     - +24.2 ps, +11.4 ps
     - +27.4 ps, +10.0 ps
   * - Worst clock slew at SS, core_clk and fe_clk
     - 74.7 ps, 39.2 ps
     - 74.7 ps, 39.2 ps
     - 66.6 ps, 42.2 ps
   * - Worst register clock-pin slew at SS
     - 45.4 ps
     - 45.4 ps
     - 54.8 ps
   * - Front-end port groups, farthest from their mean
     - 2.0 ps
     - 2.0 ps
     - 4.4 ps

The tree stage's clock power falls by 8.3 mW, most of it in the leaf buffers
(8.08 to 2.76 mW) and the dummy loads (2.34 mW with their pins). The change
costs 258 more hold buffers than the reference at the same target, and the
registers' clock-pin slew rises to 54.8 ps at SS.

Global route
------------

Trial C's tree database went through the global-route stage of the same
commit (``orfs-do-grt SKIP_INCREMENTAL_REPAIR=1``, two threads, 68 minutes):

.. code-block:: text

   [INFO RSZ-0032] Inserted 480 hold buffers.
   grt: repaired worst setup slack 21.3 ps, worst hold slack 10.6 ps
   check-clock-slew: ok   func at slow: 23278 clock pins, worst slew 85.7 ps at g_slice\[0\].u_slice/u_sram/u_macro_clock_buffer/Y, 0 over the limit of 90 ps

``make check-clock-slew-grt`` ran as in the Makefile, on the stage's database
and model SPEF. The port register spread and the reference input's slack come
from a script in the build folder (build/dev/treepower/grt_checks.tcl) that
reads one corner's libraries, the database, the model SPEF and
constraints/func.sdc with propagated clocks. It takes the registers on the
uplink, cleaned, reference and status ports as ``cts_post::port_registers``
finds them, and gives each group's farthest register from the group's mean
arrival. Every figure of full run 8 in this table was made the same way on
its own global-route database.

.. list-table::
   :header-rows: 1

   * - Global route
     - Full run 8
     - Reference
     - Trial C
   * - Clock network at TT, model SPEF
     - 19.32 mW
     - 19.32 mW
     - 10.95 mW
   * - Clock buffers and inverters
     - 3,636, 1,228.2 um2
     - 3,636, 1,228.2 um2
     - 1,913, 462.3 um2
   * - Hold buffers inserted (repair target)
     - 1,768 (15 ps)
     - 1,491 (12 ps)
     - 480 (12 ps)
   * - Hold instances, tree and global route
     - 7,203
     - 3,826
     - 3,217
   * - Standard cells
     - 129,957, 19,151.5 um2
     - 126,391, 18,890.5 um2
     - 123,975, 18,072.3 um2
   * - func setup at SS, hold at FF
     - +31.3 ps, +14.1 ps
     - +24.5 ps, +9.8 ps
     - +20.1 ps, +10.6 ps
   * - shift setup at SS, hold at FF
     - +53.1 ps, +14.1 ps
     - +69.9 ps, +9.8 ps
     - +78.7 ps, +10.6 ps
   * - Worst clock slew at SS (limit 90 ps)
     - 85.8 ps
     - 85.9 ps
     - 85.7 ps
   * - core_clk port registers, farthest from their mean (limit 50 ps)
     - 7.6 ps
     - 7.6 ps
     - 7.2 ps
   * - fe_clk port groups, farthest from their mean (limit 30 ps)
     - 3.1 ps
     - 2.0 ps
     - 5.6 ps
   * - Reference input, setup slack at SS, hold slack at FF
     - +31.3 ps, +16.2 ps
     - +24.5 ps, +13.3 ps
     - +20.1 ps, +15.2 ps

At the same 12 ps target the two stages together
inserted 3,262 hold buffers for trial C (2,782 and 480) against 4,015 for the
reference (2,524 and 1,491).

The clock network's estimate falls by 8.37 mW: the leaf buffers by 5.39 mW
(8.17 to 2.78), the dummy loads by 2.34 mW with their pins, and the other
clock pins by 0.52 mW, since the smaller leaf buffers load the nets above
them less. The registers' own power, which sign-off counts apart from the
clock network, rises from 15.93 to 16.01 mW with the slower clock-pin slew
(the same script over every register). The net gain of about 8.3 mW is ten
times the 0.8 mW that the power target needs, before any hold or setup
change of the later stages.

The clock-pin slew stays within 90 ps at SS, at the same SRAM clock pin as in
full run 8. The port registers stay well within their limits.

The reference input's setup slack at SS falls from 24.5 ps in the reference
to 20.1 ps, and it is the stage's worst func path (full run 8: 31.3 ps, the
rest of the difference being the new margins). At the tree stage, on the
placement estimate, the 61 core_clk port registers arrived at 497.5 ps on
average in trial C against 497.4 ps in the reference, but at global route
they arrive at 486.7 ps against 497.2 ps. The leaf sizes were chosen on the
placement estimate, and the clock wire is lighter on the global-route model
(1.52 against 1.75 mW of wire switching in trial C). A small leaf buffer
gains more from that than BUFx24 does, which would bring the registers behind
small leaves about 10 ps early, and the reference input loses that much of
its setup slack. This was not traced register by register. Sizing the leaves
on the global-route model, or against the arrival at the registers rather
than at the leaf buffer, is the next step.

What is not covered
-------------------

- The trials ran from commit 9cf9ba1's flow, whose tree stage repairs hold to
  12 ps rather than full run 8's 15 ps, and without the scan chains stitched
  again in the tree's order (flow/scan_order.tcl, commit 7a06bf1). The
  reference tree (commit 9cf9ba1 with full run 8's leaf step) gives the hold
  count at the same target. The change has not run together with the new
  scan order.
- Nothing was routed, extracted or signed off. The power figures are
  estimates on the global-route model SPEF, with run 8's workload activity
  and the gated activity carried down each gated branch. The register
  clock-pin slew at TT and the port register skew were not measured on an
  extracted layout.
- Four of the eight SRAM clock buffers hang from other tree nets than in
  full run 8, because ``cts_post::hang_srams`` picks by arrival and the nets
  above the leaves arrive a few ps earlier once their loads are lighter. All
  eight still hang from BUFx24 nets above the leaves, and stay BUFx4.
- The trunks and the buffers above the leaves keep BUFx24, and the taps keep
  their sink counts (review item T3 stays open). Trial B showed that faster
  buffers above the leaves move the leaves' arrival further than leaf sizing
  can take back.
