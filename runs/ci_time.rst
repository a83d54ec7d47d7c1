CI time: the flow to global placement
=====================================

CI's flow used to run the full placement stage (global placement, timing
repair and detailed placement with its optimization) before checking the
placed design. CI needs only global placement, so ``make ci-place`` now stops
there, in a variant folder of its own (``results/.../ci``), and leaves the full
run's ``make place`` and the stages after it as they were.

Only check-place needs more than that. Run on full run 3's global placement
(``3_3_place_gp.odb``), the early sign-off and the floorplan checks passed, but
check-place failed five items, because cells are not yet on rows and the
cells that placement added are not yet on the supply nets:

.. code-block:: text

   check-place: FAIL macros: 200 cells over a macro or its halo, first: _1971_ in g_slice\[0\].u_slice/u_sram/u_macro
   check-place: FAIL placement: DPL-0033
   check-place: FAIL supplies: 6864 supply pins off their net, first: u_correlator/place9203/VDD
   check-place: FAIL supplies: VDD grid is broken (PSM-0069)
   check-place: FAIL supplies: VSS grid is broken (PSM-0069)

The CI flow therefore ends with a plain legalization of the global placement:
the flow's detailed placement step without its optimization, metrics or the
timing repair ahead of it (``ci_legalize``, 25 s). Its closing hook connects
the new cells' supplies. Every CI check runs on that database. The early
sign-off then judges the taps of all 117,857 cells, where on the global
placement 101 cells lay off a row and went unjudged.

Timing
------

Both runs are of clean clones, with other jobs on the machine. The new one was
run as ``env -i PATH=... FLOW_HOME=... PDK_ROOT=... HOME= .ci/run``, at a load
average of about 10. The earlier run gave the flow 8 threads beside the
function steps at 4. The new one uses 6 threads in all: 3 for the flow and 3
for the function steps, then 3 for check-place and 3 for the early sign-off
beside it.

.. list-table::
   :header-rows: 1

   * - Step, s
     - Commit 89ffb53, full placement
     - Commit d82985f, global placement
   * - model, cases
     - 5, 8
     - 5, 8
   * - signoff-function (lock, design, bench, mutants, coverage)
     - 305
     - 366
   * - reset-check, bad input
     - 10, 7
     - 9, 7
   * - flow: synth, floorplan
     - 228, 143
     - 239, 151
   * - flow: placement
     - 789 (full stage)
     - 455 (global) and 25 (legalization)
   * - check-place
     - 161
     - 203, beside the three steps below
   * - signoff-early
     - 88
     - 185
   * - floorplan, bad input
     - 8, 9
     - 8, 10
   * - total
     - about 1,426 (steps added)
     - 1,074.5 (``time``)

Of the new run's 1,075 s, the flow takes 871 s, and the function steps beside
it end at about 395 s. Global placement alone takes 402 s (``3_3_place_gp``),
timing-driven with routability, as in the full run. All ten steps passed:

.. code-block:: text

   ci: flow: PASS in 871 s
     | synth: done in 239 s
     | floorplan: done in 151 s
     | ci_place_gp: done in 455 s
     | ci_legalize: done in 25 s
   ci: signoff-early: PASS in 185 s
   ci: check-place: PASS in 203 s
   ci: 10 passed, 0 failed

Neither clone had the lock folder beside it, so sign-off's lock check was not
applicable in either run. Thread use was set, not measured.

A clean clone of commit 44d34ce, run as ``env -i PATH=... FLOW_HOME=/opt/orfs/flow
PDK_ROOT=/opt/pdk HOME= .ci/run`` while full run 6's own checks and a sign-off of an ECO trial
shared the machine, took 961.7 s (``real 16m1.668s``) and passed all ten steps
(``ci: 10 passed, 0 failed``).

A clean clone of commit 37adfdd, run the same way while full run 7's final
stage and ECO trials shared the machine, took 946.6 s (``real 15m46.641s``)
and passed all ten steps (``ci: 10 passed, 0 failed``).

A clean clone of commit d7220b7, run the same way while full run 11's clock
tree and global-route stages shared the machine at 8 threads, took 1,341 s
(``real 22m20.951s``) and passed all eleven steps (``ci: 11 passed, 0
failed``). The flow step took 1,078 s, and the function steps beside it
(model, cases, ``signoff-function``, reset check and LANES 32) ended within
it.
