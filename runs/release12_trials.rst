Release 1.2 trials from full run 8's placement
==============================================

Release 1.2 changes the flow from the tree stage on: hold repair to targets
derived from full run 8's per-endpoint losses, scan chains stitched again in
the tree's order, a lighter leaf level of the clock tree, a global-route setup
target under its check margin, and an ECO stage that times both modes. The
two trials below start from full run 8's placement (3_place.odb of commit
fac35d4, copied into the trial's build folder), so that every difference comes
from the stages after it.

- Trial 1 judges the hold change: the margin table of commit 58f6b77 (tree and
  global-route hold targets 12 ps, global-route setup target 65 ps) and the
  scan order of flow/scan_order.tcl, with full run 8's tree. It was routed,
  run through the ECO stage of commit 7ea4f0c and finished.
- Trial 2 adds the lighter leaves of flow/clock_leaves.tcl (commit 121579f,
  every change of the release) and was taken to global route.

Each ran from a git worktree of its commit, so that the flow files could not
change under it, with the build folders build/dev/trial1 and build/dev/trial2
and the script chain.sh there: the tree stage at 8 threads (trial 1) or 4
(trial 2), global route likewise, detailed routing at 8 with jemalloc, and
the ECO stage at its pinned 4. The hold buffers were counted by
``scripts/hold_count.tcl``, the modes by ``flow/mode_report.sh``, and the
clock network power by the estimate of runs/tree_power.rst.

Tree and global-route stages
----------------------------

.. code-block:: text

   trial 1  scan-order: chain 4 on core_clk: 2628 registers (was 2625), links on one leaf 1564 -> 2398, ...
   trial 1  [INFO RSZ-0032] Inserted 1647 hold buffers.
   trial 1  cts: repaired worst setup slack 7.6 ps, worst hold slack 11.9 ps
   trial 1  [INFO RSZ-0032] Inserted 665 hold buffers.
   trial 1  grt: repaired worst setup slack 28.5 ps, worst hold slack 11.0 ps
   trial 2  leaves: 283 of 1711 plain leaves merged into a neighbour of their branch; farthest register now 30.0 um ...
   trial 2  leaves: 1439 dummy loads, 284 buffers and inverters without loads and 0 other instances removed
   trial 2  [INFO RSZ-0032] Inserted 1675 hold buffers.
   trial 2  [INFO RSZ-0032] Inserted 390 hold buffers.
   trial 2  grt: repaired worst setup slack 29.7 ps, worst hold slack 11.7 ps
   trial 2  check-clock-slew: ok   func at slow: 23278 clock pins, worst slew 85.7 ps at g_slice\[0\].u_slice/u_sram/u_macro_clock_buffer/Y, 0 over the limit of 90 ps

.. list-table:: Full run 8 against the trials, tree and global-route stages
   :header-rows: 1

   * - Figure
     - Full run 8
     - Trial 1
     - Trial 2
   * - hold buffers in 4_cts.odb (the log's count)
     - 6,410 (5,742)
     - 2,294 (1,647)
     - 2,163 (1,675)
   * - hold buffers in 5_1_grt.odb (added there)
     - 8,178 (1,768)
     - 2,959 (665)
     - 2,553 (390)
   * - scan links on one leaf, of 19,132 (``scan-order:`` lines)
     - 10,540
     - 17,379
     - 17,664
   * - tree stage, func setup SS / hold FF
     - -4.8 / 14.5 ps
     - +5.7 / 11.9 ps
     - +5.8 / 11.8 ps
   * - global route, func setup SS / hold FF
     - +31.3 / 14.1 ps
     - +24.6 / 11.0 ps
     - +28.2 / 11.7 ps
   * - global route, shift setup SS / hold FF
     - +53.1 / 14.1 ps
     - +77.6 / 11.0 ps
     - +65.3 / 11.7 ps
   * - clock slew at SS, global route (limit 90 ps)
     - 85.8 ps
     - 86.0 ps
     - 85.7 ps
   * - clock network power at TT, estimate at global route
     - 19.32 mW
     - not estimated (full run 8's tree)
     - 10.93 mW
   * - clock buffers and inverters
     - 3,636 (1,228 um2)
     - as full run 8
     - 1,913 (462 um2)
   * - core_clk port registers from their mean at SS (limit 50 ps)
     - 7.6 ps
     - not measured
     - 7.2 ps
   * - fe_clk port groups from their mean at SS (limit 30 ps)
     - 3.1 ps
     - not measured
     - 5.6 ps
   * - reference input, setup at SS / hold at FF
     - 31.3 / 16.2 ps
     - not measured
     - 28.2 / 11.8 ps

Trial 1, routed
---------------

.. image:: release12_trial1_final.png
   :width: 100%

*Trial 1's final layout (layout_picture.tcl on its 6_final.odb).*

Detailed routing took 8,063 s at 8 threads and peaked at 36.5 GB, with
36,821, 3,923, 2,204, 39, 1 and 0 violations over six iterations (full run 8:
8,056 s, 38.4 GB, eight iterations). The ECO stage then timed both modes on
its own extraction:

.. code-block:: text

   eco: func, check 1, 5_3_fillcell.odb extracted: worst setup 30.0 ps, worst hold 7.0 ps, 12 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 1 slew violations.
   eco: func, check 1, round 1 clean, 0 held nets freed and 0 spots blocked in all
   eco: result, func mode: worst setup 30.0 ps, worst hold 7.0 ps, 11 slew and 0 capacitance violations, 0 clock nets over the slew limit
   eco: result, shift mode: worst setup 74.5 ps, worst hold 7.0 ps, 11 slew and 0 capacitance violations, 0 clock nets over the slew limit
   eco: WARNING the func mode still misses, left for sign-off

.. list-table:: Full run 8 against trial 1, final layout (mode reports on the flow's extraction, and sign-off)
   :header-rows: 1

   * - Figure
     - Full run 8
     - Trial 1
   * - hold buffers in 6_final.odb (``make hold-count``; limit 4,089)
     - 8,178 (597.1 um2)
     - 2,959 (217.7 um2)
   * - standard-cell area (limit 18,960 um2)
     - 19,151 um2
     - 18,758 um2
   * - func setup SS / hold FF
     - +33.3 / +10.0 ps
     - +30.4 / +7.0 ps
   * - shift setup SS / hold FF
     - +39.3 / +10.0 ps
     - +74.8 / +7.0 ps
   * - hold lost from global route to the final layout, worst endpoint
     - 4.1 ps
     - 4.0 ps
   * - power at TT with each SRAM once at 3 mW (sign-off's power item)
     - 80.77 mW
     - 80.32 mW
   * - power of the hold buffers within it
     - 0.61 mW
     - 0.28 mW

Hold ends at +7.0 ps at FF in both modes, the ECO stage's target and over the
6 ps floor, with 2,959 hold buffers against 8,178. The worst hold endpoint
moved from scan links to a functional path (``g_slice[3].u_slice/ref_out[10]``).
The shift mode's reset crossing gained 35.5 ps. Functional setup lost 2.9 ps
on the reference input's path to ``u_front/u_decoder/open_request``.

The ECO stage found twelve slew violations, all on the scan-enable pins of one
net (``u_front/u_ring`` and ``g_slice[0]`` registers, up to 324.6 ps against
Liberty's 320 ps at SS). The net is a ``BUFx6f`` from placement's repair with
41 loads over 46.7 um, which the tree stage had split in full run 8 and did not
split here. The stage's design repair, on its own estimate of that net, found
one violation, sized one cell and left eleven, so it ended with a warning and
left them for sign-off, whose electrical item would fail on them. The ECO
stage must repair from the extracted timing before the closing run. Trial 2
splits that net at the tree stage (a ``BUFx24`` with 32 loads), but the hazard
stays.

``signoff run --only`` on trial 1 (every layout and timing item, without the
bench, coverage, mutants and the record) passed size, structure, placement,
grid, crossings, equivalence, LVS, macros, parasitics, slack (36 of 36 items,
every mode and corner), corners, power, IR drop, routing, DRC, constrained,
clocks, exceptions and sdc, and failed electrical on the same eleven pins:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 420 s
           fail slew/func/SS: 11 pins over; worst u_front/u_ring/g_word[2].word_even[16]$_DFF_P_/SE 0.3246 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed, 422 s
   SIGNOFF FAIL gokyo_clic (not signed off): 19 passed; failed: electrical; not applicable: antenna; ...

Sign-off's own figures equal the mode reports': setup +30.4 ps (func) and
+74.8 ps (shift) at SS, hold +7.0 ps at FF in both modes, cell area
18,757.9 um2, IR drop 1.60%, no DRC violation. The power figures above come
from that run's instance table. Without the lighter clock leaves, trial 1
takes 0.45 mW off, short of the 0.8 mW that the target needs.

Not run: trial 2 beyond global route.
