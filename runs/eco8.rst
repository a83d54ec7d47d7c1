ECO trial 8: slew violations that the extraction shows
======================================================

Trial 1 of release 1.2 (run record "Release 1.2 trials") ended its ECO stage
with 11 scan-enable pins over Liberty's 320 ps slew limit at SS. All of them
hang on one net of 41 loads over 46.7 um (``net10162``), driven by a
``BUFx6f_ASAP7_75t_R`` from placement. The stage's ``repair_design`` judges slew
on its own wire estimate, which put only one of the 12 pins of the first check
over the limit. It buffered that one and left the others, and sign-off's
electrical item failed on the eleven.

Fix
---

After ``repair_design``, the stage now reads the pins that are still over
their limit from ``report_check_types -max_slew -violators`` on its own timing,
which is the extraction outside the nets that the repairs touched. It groups
them by the cell that drives their net and swaps each driver for the narrowest
master of the same kind and threshold voltage (barred cells left out) that
leaves every one of those pins 2% under its limit, or for the widest there is.
The sized cells are legalized, routed and checked with the stage's other
repairs, and the next check times the result on a new extraction.

Run
---

The stage ran from commit ea4f30f's flow with the change, at 4 threads, on a
copy of trial 1's ``5_3_fillcell.odb`` (15:11 to 15:28 UTC):

.. code-block:: text

   make FLOW_BUILD=build/dev/ecoslew/eco NUM_CORES=4 orfs-run RUN_SCRIPT=$PWD/flow/eco.tcl

.. code-block:: text

   eco: func, check 1, 5_3_fillcell.odb extracted: worst setup 30.0 ps, worst hold 7.0 ps, 12 slew and 0 capacitance violations
   eco: func, check 1, slew driver place10163: BUFx6f_ASAP7_75t_R to BUFx8_ASAP7_75t_R for 11 pins, 9.4 ps under 98% of the limit
   eco: func, check 1, after the repairs, routed parasitics outside the touched nets: worst setup 30.0 ps, worst hold 7.0 ps, 0 slew and 0 capacitance violations
   eco: func, check 1, 2 cells new, removed, moved or changed, 4 nets touched
   eco: result, func mode: worst setup 30.0 ps, worst hold 7.0 ps, 0 slew and 0 capacitance violations, 0 clock nets over the slew limit
   eco: result, shift mode: worst setup 74.5 ps, worst hold 7.0 ps, 0 slew and 0 capacitance violations, 0 clock nets over the slew limit
   eco: 5_4_eco.odb written after 1 repair

The first route round left one violation against a held net, which the second
round cleared with the spot blocked, as in run record "ECO trial 5".

.. list-table:: ECO stage on trial 1's routed database
   :header-rows: 1

   * - Figure
     - Without the sizing (trial 1)
     - With the sizing
   * - Slew violations at the first check
     - 12
     - 12
   * - Repairs
     - 1 buffer
     - 1 buffer, 1 driver sized up
   * - Slew violations on the result, func and shift
     - 11 and 11
     - 0 and 0
   * - Worst setup at SS, func and shift (stage's extraction)
     - 30.0 and 74.5 ps
     - 30.0 and 74.5 ps
   * - Worst hold at FF, both modes
     - 7.0 ps
     - 7.0 ps
   * - Stage time
     - not compared
     - 17 minutes

What was not run
----------------

The finish stage and sign-off were not run on this result, so sign-off's
electrical item on it was not seen. The same 11 pins read 324.6 ps in
sign-off and in the stage's extraction on trial 1, and the sized driver
leaves them 9.4 ps under 98% of the limit on the stage's timing. The sizing
judges only the pins that were over the limit; the next check times every pin
again.

``make eco-shift-bad`` on full run 9
------------------------------------

The test ran again with this stage on a copy of full run 9's
``5_3_fillcell.odb`` (build/dev/ecoshift9, 19:36 to 20:09 UTC). Its hold
case removes the two hold buffers of the worst hold path from
``core_rst_n`` and routes the joined nets again. On this database that route
left violations against the held nets, so the case's input maker now routes
and checks in rounds as the stage does (``tests/cases/eco/shift_hold_bad.tcl``).
It was clean in the third round.

.. code-block:: text

   shift-hold-bad: round 1 left violations, 0 held nets to free and 2 spots to block
   shift-hold-bad: round 2 left violations, 0 held nets to free and 5 spots to block
   shift-hold-bad: round 3 clean
   eco: func, check 1, 5_3_fillcell.odb extracted: worst setup 18.4 ps, worst hold 9.8 ps, 1 slew and 0 capacitance violations
   eco: shift, check 2, func1.odb extracted: worst setup 97.2 ps, worst hold -6.8 ps, 0 slew and 0 capacitance violations
   eco: result, func mode: worst setup 18.4 ps, worst hold 9.8 ps, 0 slew and 0 capacitance violations, 0 clock nets over the slew limit
   eco: result, shift mode: worst setup 31.3 ps, worst hold 9.8 ps, 0 slew and 0 capacitance violations, 0 clock nets over the slew limit
   eco-shift-bad: FAIL the hold input misses in the functional mode too

The test failed, and it stays as a listed miss. Full run 9's routed database
already has one slew violation in the functional mode, the one that full run
9's own ECO stage mended with a buffer. The test expects the functional mode
to be clean at the first check, so the case is not a shift-only miss on this
database. The stage still repaired the functional slew first, then the
shift-mode hold miss (-6.8 ps to +9.8 ps at FF), and left both modes clean.
The setup case did not run, because the test stops at its first failed case.
On full run 8's database, whose functional mode is clean, the test passed
before this change (run record "ECO trial 7").
