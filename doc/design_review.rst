Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each hunting one class of fault: ordinary
operation; limits, errors and mode changes; and budgets. A second review of
the plan worked further cases through it. Findings made while writing the
specification are listed after them. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none), and the
test or run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Rounds last 16 or 17 core cycles, so an update ordered by core cycle
       (tracker phase, LMS commit against the next FIR, a register write)
       lands in a different word from run to run and the model cannot be
       exact.
     - high
     - Every update takes effect at a stated word: results at
       E' = w_end + 4 + LEAD/2, the tap copy of round w - LEAD/2 - 1 for
       word w, register values at the enable. The 8-cycle tracker bound is an
       assertion in the tracker RTL.
     - bit-exact runs ``test=phases`` (several clock phases) and
       ``test=track_wrap``; RTL assertions
   * - R2
     - The LMS had no path to its regressor, and a 16-word ring is
       overwritten at LEAD above 26.
     - high
     - The aligned pair rides the tag-0 beat, each slice keeps three
       positions of history, the ring holds 20 words, and the correlator keeps
       its own sign register.
     - ``test=lead8``, ``test=lead32``
   * - R3
     - A front-end reset alone, or one lost beat, shifts the uplink index for
       good.
     - high
     - A synchronized front-end reset, a FIFO overflow or a tag out of order
       is a loss of timing: the block is disabled and cleared, a sticky flag
       is set, and a new enable restarts the count.
     - ``test=reset_fe``, ``test=tag``
   * - R4
     - A late reference sample was subtracted a lap (512 positions) later.
     - high
     - A needed sample must transfer within its word's acceptance window in
       the word's due round; later it is discarded and counted. A slice drops
       any update at or behind its read pointer.
     - ``test=late`` (deadline at cycles 8 and 9)
   * - R5
     - A core reset alone in mid-traffic deadlocked the reference link.
     - high
     - While disabled, and from a reset until an enable and a block header,
       ``ref_ready`` is high and samples are discarded and counted;
       ``st_cfg_lost`` is set.
     - ``test=reset_core``
   * - R6
     - A phase wrap left a position empty or filled twice, and a search step
       marked the next block's first samples late.
     - medium
     - One interpolator output for each position, the anchor choosing the
       window; skipped samples are counted apart and do not count towards a
       window's deadline.
     - ``test=track_wrap``, ``test=search`` (LATE checked zero)
   * - R7
     - A block boundary needed 16 products for one word.
     - medium
     - Products with an empty or other-block input are skipped, so every
       word costs at most eight.
     - ``test=lead8``, ``test=lead32`` (boundaries at even and odd positions)
   * - R8
     - Clock-gated registers missed the synchronous reset.
     - medium
     - Each clock gate passes the clock while its domain's reset is asserted.
     - gate-level runs of sign-off (random and all-ones starts); the
       four-state reset simulation
   * - R9
     - A gap in the reference let the LMS walk.
     - medium
     - Positions without a sample are empty; the LMS makes no update from a
       window that holds one, and the correlator adds nothing for them.
     - ``test=gap``
   * - R10
     - The cell total was wrong, and no LANES value reached 50,000.
     - high
     - The slice is budgeted at 4,000 cells, LANES takes any value from 8 to
       32, and it is set from the first synthesis.
     - first synthesis, counted by unit (run records trial 1 and trial 2);
       still open, see N6
   * - R11
     - The cell area left out the scan flops' size.
     - medium
     - The outline is computed from the synthesized netlist with scan flops,
       and the correlator sits in the east half.
     - floorplan run and the floorplan check
   * - R12
     - Useful skew set at SS left about 2 ps of hold on the macros' pins at
       FF.
     - medium
     - The macro clocks lead their registers by at least 30 ps at FF.
     - the clock tree stage hangs each SRAM back on the tree 41.8 to 54.2 ps
       ahead of its slice's registers at FF (full run 3, placement
       estimate); in the sign-off run of full run 3, hold at FF is +6.0 ps
       over all endpoints in both modes, the macro pins included
   * - R13
     - ``set_max_delay -datapath_only`` is not an OpenSTA option.
     - medium
     - ``set_max_delay 1000 -ignore_clock_latency`` with
       ``set_false_path -hold`` on each crossing.
     - ``signoff run --early`` in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The tracker took the selected antenna's beat after cancellation; once
       the LMS converged, the early and late sums lost their gain on
       antennas 0 to 3.
     - high
     - A raw copy of the selected antenna's beats travels on its own bus to
       the correlator; the search and the tracker use only that copy.
     - ``test=track_wrap`` (tracking on antenna 0)
   * - S2
     - After a front-end reset the search could not find the offset again,
       and the pacer could hold ``ref_ready`` low for a second.
     - high
     - A loss of timing disables the block with ``ref_ready`` high; an enable
       is taken only after a new ``D_NOM`` write, and restarts the positions
       and the search.
     - ``test=reset_fe``
   * - S3
     - One tap copy cannot serve a reference word that arrives after its due
       round.
     - high
     - A sample is late unless it transfers within its word's window in the
       due round, so the FIR always runs in the round its tap copy belongs
       to; the source queues samples ahead of ``ref_ready``.
     - ``test=late``

Findings from the specification
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Results applied two rounds after the block's last word arrive too late:
       the far antenna's beat comes 14 cycles into the round, and the
       correlator, the peak search, the westbound pipeline and the tracker add
       about 30 more, against 32 cycles in two 16-cycle rounds.
     - high
     - Results take effect at E' = w_end + 4 + LEAD/2, released at the tick
       of round w_end + 4 (64 cycles).
     - assertion in the front end that a result arrives before its tick;
       ``test=search``, ``test=track_wrap``
   * - N2
     - With one tap copy committed at the slice's beat, slice 0 commits the
       next round one cycle after the tick, before the word released at that
       tick reaches its FIR.
     - high
     - The copy is taken when the slice's beat arrives, before that round's
       increment, and the FIR latches it when it starts the word released in
       the round, waiting for the beat if needed.
     - ``test=phases``
   * - N3
     - At the end of a search D rises by up to 1,023, so the anchors go back
       to samples that were consumed long ago.
     - medium
     - Positions whose anchor is older than the five-sample history are empty
       and consume nothing until the anchors catch up.
     - ``test=search``
   * - N4
     - A search step skips ``LANES`` - 3 samples, more than an eight-cycle
       window can take.
     - medium
     - Transfers of skipped samples are not counted towards the deadline, and
       the next word's window opens when the long one closes. The FIR is idle
       during the search, so no tap copy is involved.
     - ``test=search`` (LATE checked zero)
   * - N5
     - The cleaned FIFO at 8 beats reached 7 entries after resets in
       simulation, with no margin for a late synchronizer cycle on each side.
     - medium
     - The cleaned FIFO holds 16 beats.
     - ``test=workload``, ``test=reset_both``
   * - N6
     - The first synthesis counted 161,046 cells at 16 lanes and 155,043 at 8,
       three times the estimate: 24,349 flops against 13,000, each costing
       an inverter as well on the kit's inverted-output flop, and a slice of
       12,900 cells against 4,000.
     - high
     - ``LANES`` takes its smallest value, 8. The slice was reworked to 8,700
       cells (one FIR accumulator in carry-save form, held bus payload in
       place of queues). The estimate of about 50,000 is not reached and
       stays open with its figure: 126,220 cells at the RTL freeze, within
       the sign-off ceiling of 150,000.
     - run records trial 1, trial 2 and full run 1; ``signoff --only size``
   * - N7
     - A needed sample still missing when its window closes is late, and
       ``ref_ready`` must stay high until it arrives. Two cycles after the
       close the pacer's look-ahead no longer counted it as late, so
       ``ref_ready`` fell for one cycle (cycle 11 of a window whose sample
       came 40 cycles late). Found by the bench after the RTL freeze.
     - low
     - The take condition counts both cycles in which the late flags lag a
       new limit, as the classification of the sample at the port does.
     - bench check on ``ref_ready`` in every run; ``test=deadline``
