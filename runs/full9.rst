Full run 9: the closing run of release 1.2
==========================================

``SIGNOFF_ARGS=--record make signoff NUM_CORES=8`` in a fresh clone of commit
ea4f30f with an empty build folder, started 15:03 on 2026-12-27. At 15:28,
during the clock tree stage, the clone was moved forward to commit 9c808ac,
whose only flow change is the ECO stage's sizing of slew drivers (run record
"ECO trial 8"). The inputs of every stage before the ECO are the same in both
commits, and the ECO stage and everything after it ran from 9c808ac. A fresh
clone of commit 22c18e8 (this record's), with stand-in files for the stage
outputs and this run's stamps, computed the same key for all twelve stages
and took every one as up to date (``make finish``). The same ``make signoff``
ran the sign-off command, built the hand-off views and ran the project's own
checks. ``signoff run --release`` followed on the same build.

.. image:: full9_final.png

*The final layout (layout_picture.tcl on 6_final.odb of this run).*

Changes since full run 8
------------------------

- The margin table gives each stage a repair target and a check margin apart.
  The tree and global-route stages repair hold to 12 ps and the ECO stage to
  7 ps, the 6 ps floor at FF plus each stage's per-endpoint loss to sign-off
  (runs/stage_loss.rst). The global-route stage repairs setup to 65 ps under
  its unchanged 75 ps check margin.
- The tree stage stitches the scan chains again in the tree's leaf order
  (flow/scan_order.tcl), merges small clock leaves within the 30 um reach,
  removes the tree builder's dummy loads and sizes each leaf buffer to its
  load (flow/clock_leaves.tcl, runs/tree_power.rst).
- The ECO stage times and repairs the shift mode as well as the functional
  one (runs/eco7.rst), and sizes up the drivers of nets whose pins stay over
  the slew limit on its extraction (runs/eco8.rst).
- New own checks: ``make hold-count`` (at most 4,089 hold buffers in the final
  layout), ``make check-targets`` (cell area and power) and the hold floor in
  ``make check-margins``.

Synthesis, the floorplan and placement repeat full run 8: the netlist and the
placed database have the same digests (1_2_yosys.v 86a2a22e, 3_place.odb
bb36377c). The tree and global-route stages repeat trial 2 of
runs/release12_trials.rst, which ran them from full run 8's placement: 2,163
and 390 hold buffers, and the same mode figures at global route.

Result
------

The tree stage added 2,163 hold buffers and global route 390, where full
run 8 added 6,410 and 1,768. The router's violations by iteration were
36,670, 4,037, 2,109, 35, 6, 6 and 0. The ECO stage found one slew violation
in its first check, which ``repair_design`` mended with one buffer, and then
nothing to fix in either mode:

.. code-block:: text

   eco: func, check 1, 5_3_fillcell.odb extracted: worst setup 18.4 ps, worst hold 9.8 ps, 1 slew and 0 capacitance violations
   eco: func, check 1, after the repairs, routed parasitics outside the touched nets: worst setup 18.4 ps, worst hold 9.8 ps, 0 slew and 0 capacitance violations
   eco: result, func mode: worst setup 18.4 ps, worst hold 9.8 ps, 0 slew and 0 capacitance violations, 0 clock nets over the slew limit
   eco: result, shift mode: worst setup 66.3 ps, worst hold 9.8 ps, 0 slew and 0 capacitance violations, 0 clock nets over the slew limit

.. list-table:: Full run 8 against full run 9 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - Full run 8
     - Full run 9
   * - hold buffers after the tree, after global route, final (``make hold-count``)
     - 6,410, 8,178, 8,178 (597.1 um2)
     - 2,163, 2,553, 2,553 (186.4 um2)
   * - scan links on one leaf, one clock gate, one branch, across branches, from a port
     - 10,540, 5,005, 3,429, 150, 8
     - 17,664, 823, 624, 13, 8
   * - scan links with hold buffers after global route (their buffers)
     - 5,002 (5,271)
     - 272 (291)
   * - cells synthesized, placed; standard-cell area; final utilization
     - 126,285, 129,957; 19,151 um2; 54.47%
     - 126,285, 122,496; 17,959 um2 (-6.2%); 51.86%
   * - clock buffers and inverters, dummy loads included (``make clock-cells``)
     - 3,636, 1,228.2 um2
     - 1,913, 462.3 um2
   * - power at TT, each SRAM once at 3 mW: clock network, registers, other logic, SRAMs, total
     - 19.31, 15.93, 21.53, 24.00; 80.77 mW
     - 10.93, 15.96, 21.05, 24.00; 71.94 mW (-10.9%)
   * - power given to the drop analysis (``power_mw``); leakage
     - 103.49; 1.15 mW
     - 94.66; 1.13 mW
   * - static IR drop, VSS and VDD
     - 1.60%, 1.42%
     - 1.60%, 1.41%
   * - func setup SS, TT, FF (TNS 0 at each)
     - +33.3, +167.8, +205.7 ps
     - +18.4, +126.3, +177.9 ps
   * - shift setup SS, TT, FF (TNS 0 at each)
     - +39.3, +250.1, +363.3 ps
     - +66.1, +280.7, +400.3 ps
   * - hold SS, TT, FF, both modes (TNS 0 at each)
     - +19.2, +14.3, +10.0 ps
     - +31.3, +18.6, +9.8 ps
   * - reference input, setup at SS and hold at FF (hand-off port slack)
     - +33.3, +12.6 ps
     - +31.6, +12.2 ps
   * - register clock slew at TT; clock-pin slew at SS, TT, FF (``make check-clock-slew``)
     - 29.6; 86.2, 74.3, 77.9 ps
     - 42.2; 85.0, 62.6, 63.2 ps
   * - core_clk port register skew at SS, TT, FF (func)
     - 16.1, 15.8, 15.4 ps
     - 29.1, 20.5, 15.9 ps
   * - fe_clk port register skew at SS (func); port groups (``make check-port-balance``)
     - 18.0 ps; within 3.7 ps
     - 12.1 ps; within 6.5 ps
   * - stage loss to sign-off, func (place, cts, grt, route; ``make check-margins``)
     - -70.2, -38.1, -2.0, 0.0 ps
     - -55.3, -12.6, 9.8, 0.0 ps
   * - stage loss to sign-off, shift (cts, grt, route)
     - -15.1, 13.8, 0.0 ps
     - -38.7, -0.8, 0.0 ps
   * - nets over 20 um within 15% (``make check-capacitance``)
     - 87.0% of 7,598
     - 86.9% of 7,448
   * - wire length, vias
     - 626,085 um, 1,288,853
     - 592,543 um, 1,243,138
   * - route step, peak memory
     - 8,056 s, 38.37 GB
     - 5,838 s, 37.44 GB
   * - SRAM clock lead at FF, least (``make report-sram-lead``); least hold into an SRAM pin
     - 21.8 ps; 30.5 ps
     - 17.8 ps; 21.4 ps

Every release 1.2 target is met on this run: 2,553 hold buffers against at
most 4,089, 17,959 um2 of cells against at most 18,960, 71.94 mW against at
most 80.0, and hold at FF +9.8 ps in both modes against the +6 ps floor.
Almost all of the power comes from the clock network, 8.38 mW less with the
lighter leaves. Registers and other logic moved by under 0.5 mW, which puts
the hold buffers' share, as full run 8 suggested, at a few tenths of a mW.

The functional setup at SS fell from +33.3 to +18.4 ps. The worst path is now
inside the pacer (``u_front/u_pacer/window_start`` to ``slot_value[39]``).
Global route's worst path was the reference input's at 28.2 ps, so routing
took at least 9.8 ps from the pacer path. The shift mode's reset crossing
gained 26.8 ps. The register
clock slew at TT rose from 29.6 to 42.2 ps, within the 60 ps limit, because
the leaf buffers were sized down to their loads. The core_clk port registers
spread 29.1 ps about their mean at SS, against 16.1 ps in full run 8 and the
50 ps limit.

The lead of R12 fell on the final layout to 17.8 ps at least (slice 4), and
hold into the SRAM pins at FF to 21.4 ps at least (slice 7), from 30.5 ps.
Four SRAM clock buffers hang from other tree nets than in full run 8 (review
item P4).

Capacitance on a changed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's coefficients are still those fitted on full run 7, and the
placement is full run 7's, so this is a figure of full run 7's placement with
new scan links, hold buffers, clock leaves and routes. ``make cap-split
REFERENCE=`` full run 8's build, run on this build's files from a folder of
its own, splits it:

.. code-block:: text

   part     over20um  compared   within   share   global route over extracted
   common       5801      5801     5044   87.0%   median 1.001, 5% 0.843, 95% 1.182
   other        1648      1647     1426   86.6%   median 1.004, 5% 0.844, 95% 1.189
   changed      1629      1629     1412   86.7%   median 1.004, 5% 0.844, 95% 1.188
   new            19        18       14   77.8%   median 1.036, 5% 0.798, 95% 1.494
   total        7449      7448     6470   86.9%   median 1.002, 5% 0.843, 95% 1.183

A net is common when its name and its connected instance pins are the same
as in full run 8's final netlist. The same common nets, where they were over
20 um in full run 8 (5,741 of them), were 87.2% within the band there, and
the changed nets (1,252) 86.0%. Of the 1,629 changed nets over 20 um, 798
differ only in scan pins, 142 have a hold buffer pin and 689 other pins,
mostly the clock leaves. The figure is 0.1 points under full run 8's because
the common nets lost 0.2 points. Those nets keep their pins but were routed
again among new neighbours, and neighbour density is the model's known
limit (runs/cap_density.rst). The changed nets are no worse in the model than
in full run 8.

Hold buffers by relation
~~~~~~~~~~~~~~~~~~~~~~~~

The hold census (``scripts/hold_census.tcl``, run as in runs/hold_census.rst
on this run's 4_cts.odb and 5_1_grt.odb from a folder of its own, two
threads, 13 and 11 minutes) classifies each buffer by the worst hold path it
serves. The global-route columns hold only the buffers that global route
added. The final layout adds none.

.. list-table:: Hold buffers by branch relation and endpoint, tree and global route
   :header-rows: 1

   * - Relation
     - Endpoint
     - Full run 8
     - Full run 9
   * - same leaf
     - shift, data
     - 51 + 262, 1 + 9
     - 0, 0
   * - same gate
     - shift, data
     - 2,012 + 573, 183 + 109
     - 75 + 39, 74 + 47
   * - same branch
     - shift, data
     - 1,440 + 357, 548 + 176
     - 135 + 16, 266 + 86
   * - different branch
     - shift, data
     - 164 + 24, 1,536 + 233
     - 5 + 0, 1,173 + 174
   * - input port
     - shift, data
     - 0, 475 + 25
     - 5 + 3, 430 + 25
   * - all
     -
     - 6,410 + 1,768
     - 2,163 + 390

The buffers left serve mostly data paths between branches and from the
ports, 1,815 of the 2,553, against 2,457 of 8,178 in full run 8. The scan
links need 291, against 5,271.

Stage losses per endpoint
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/stage_loss.py`` on this run (two sessions at a time, one thread
each, into a folder of its own) compared every endpoint's slack at the tree and
global-route stages with sign-off's. Its worst slacks equal sign-off's and
the stages' reports in every mode and corner.

.. list-table:: Loss to sign-off per endpoint, ps (hold: endpoints under 30 ps at the stage, FF; setup: all, SS; func)
   :header-rows: 1

   * - Stage and check
     - Full run 8, p99 / p99.9 / max
     - Full run 9, p99 / p99.9 / max
   * - tree, hold
     - 5.9 / not kept / 16.1
     - 3.9 / 7.1 / 12.1
   * - global route, hold
     - 3.4 / 5.4 / 9.1
     - 2.3 / 4.5 / 7.2
   * - global route, setup
     - not kept / not kept / 61.6
     - 25.9 / 42.0 / 60.6

The hold targets of 12 ps at both stages cover these losses over the 6 ps
floor, and the global-route setup loss stays under the 65 ps target.

Stage times
-----------

.. list-table:: Stage times, full run 8 against full run 9
   :header-rows: 1

   * - Stage
     - Full run 8, s
     - Full run 9, s
   * - synthesis, floorplan, placement
     - 223, 138, 742
     - 227, 137, 743
   * - clock tree, global route
     - 908, 2,698
     - 1,007, 1,544
   * - detailed route stage (route step)
     - 8,281 (8,056)
     - 6,038 (5,838)
   * - ECO; final report and GDS
     - 198; 1,414
     - 613; 1,104
   * - sign-off run; hand-off views
     - 2,002; 1,927
     - 1,451; 1,409

The route step peaked at 37.44 GB (full run 8: 38.37 GB). The global-route
stage had fewer hold repairs to make. The ECO stage repaired once and timed
both modes twice. ``signoff run signoff/gokyo_clic.toml -j 8 --release --out
build/signoff_release`` then ran on the same build and clone in about 23
minutes, beside the hand-off step. The whole ``make signoff`` took from 15:03
to 19:20, 4 hours 17 minutes.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 397 s
   PASS  clocks       16 of 16 items passed, 755 s
   PASS  drc          3 of 3 items passed, 1126 s
   PASS  rtl          7 of 7 items passed, 1442 s
   SIGNOFF PASS gokyo_clic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--release``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gokyo_clic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The electrical item found no pin over its limit. The worst slew is 313 ps at
SS against Liberty's 320 ps (``g_slice[1].u_slice/_1751_/A``).

Own checks
----------

``scripts/signoff.sh`` ran every own check after the sign-off run. Of its 22
steps, 21 passed. The capacitance check failed at 86.9%, and every bad-input
case failed as it should.

.. code-block:: text

   check-margins: ok   grt func: setup 28.2 ps at slow (TNS 0.0 ps, 0 failing, worst at u_front/u_decoder/open_request$_DFF_P_/D), extracted 18.4 ps, loss 9.8 ps, margin 75 ps
   check-margins: ok   hold floor func: extracted 9.8 ps at FF, floor 6.0 ps
   check-margins: ok   hold floor shift: extracted 9.8 ps at FF, floor 6.0 ps
   hold-count: ok   2553 hold buffers in 6_final, limit 4089
   check-targets: ok   standard-cell area 17,959.34 um2, limit 18,960.00 um2
   check-targets: ok   power with each of 8 SRAMs once at 3 mW 71.94 mW, limit 80.00 mW
   check-capacitance: FAIL 6470 of 7448 (86.9%) within 15%, at least 90% needed
   signoff: 21 passed, 1 failed

The scan shift simulation passed on all eight chains (730 flops on fe_clk,
2,628 and 2,629 on core_clk). The clock-pin slew is 85.0 ps at SS (SRAM 0's
clock buffer), 62.6 at TT and 63.2 at FF, and the fe_clk port register groups
lie within 6.5 ps of their mean.

Failed or not checked
---------------------

- The capacitance check, above: 90% is needed and the model gives 86.9%.
- The SRAM clock lead of review item R12 is under 30 ps on six SRAMs, down to
  17.8 ps (slice 4), and hold into the SRAM pins at FF is down to 21.4 ps
  (slice 7) from 30.5 ps in full run 8.
- The functional setup at SS is 14.9 ps lower than in full run 8, and the
  core_clk port register skew 13.0 ps higher. Both stay within their limits.
- The hand-off LEF's obstructions now start 0.031 um above the die's lower
  edge, against 0.139 um in full run 8; the pins and straps are unchanged.
  The cause was not traced.
- The clone moved from ea4f30f to 9c808ac during the run, as described at the
  top. The stage keys of a clean checkout match, but no clean checkout of
  9c808ac or later was run to the end.
