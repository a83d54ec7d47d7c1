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
       word w, register values at the enable. The tracker RTL asserts the two
       cycles from its discriminator register to its phase register; the
       bound to the interpolator's new phase is row S4.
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
     - Not met in the tree. The clock tree stage hangs each SRAM back on
       the tree ahead of its slice's register mean, but on the final layout
       the lead over the earliest launching register is under 30 ps on seven
       SRAMs, down to 6.9 ps (slice 1, full run 11; 17.8 ps in full run 9).
       The hazard that the lead guards against is hold at the macro pins,
       and that is timed directly instead: at FF, hold into every SRAM pin
       keeps at least 19.8 ps (slice 3, full run 11; 21.4 ps in full run 9),
       where R12 expected about 2 ps without the lead.
       The tree is left as it is, because moving the SRAMs' tap points would
       change the read and write paths' setup for a figure that the hold
       check already covers.
     - ``make report-sram-lead`` and sign-off hold at FF, full run 11 (see
       T2)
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
   * - S4
     - The 8-cycle bound of the tracking loop is checked only from the
       discriminator register to the tracker's phase register (2 cycles). The
       new phase then waits for the window of E', 33 to 126 core cycles after
       the discriminator register in the bench runs (33 to 49 at the full
       uplink load, 79 to 126 with uplink gaps).
     - medium
     - None in this release, listed in signoff/pending. Results take effect
       at their stated word E' (R1). Loading the discriminator at a fixed
       beat at most 8 cycles before that window would meet the bound.
     - ``make loop-latency``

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

Clock tree review
-----------------

The clock trunks (doc/flow.rst, clock tree stage) changed the clock structure
after the RTL freeze, so their plan was reviewed the same way before their
first complete run: the reviewer had the requirements, the plan of the trees
and the tree trials on full run 3's placement, and worked cases through them.
Full run 4 (runs/full4.rst) is the first complete run of the trees.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The shift mode's 1 ns bound from ``core_rst_n`` to the cleaned FIFO's
       write reset synchronizer counts the reference register's latency (about
       490 ps at SS), which leaves about 410 ps for a 290 um path. Full run 3
       missed it by 117.3 ps.
     - high
     - The flow now holds the path to the same bound with the shift mode's
       100 ps input delay, from the tree stage on. Placing the cross-domain
       reset synchronizers beside the reset ports would remove the wire from
       the bound; it is not done.
     - shift setup at SS per stage (``make check-margins``), full run 4
   * - T2
     - The SRAM lead is measured early against early, against the slice's
       register mean, and accepted at the first value over 40 ps. Six slices
       sit at 40.5 to 43.9 ps at FF, which derating and routing may take
       under the 30 ps of R12.
     - high
     - The lead is now measured as R12 defines it (``make
       report-sram-lead``: launch register early against SRAM clock late,
       reconvergence credited, over the hold paths into each SRAM). On full
       run 4's final layout it is under 30 ps on six SRAMs, down to 19.9 ps
       (slice 6), on full runs 5 and 7 down to 22.2 ps, on full run 8 down
       to 21.8 ps (slice 6), on full run 9 down to 17.8 ps (slice 4) and on
       full run 11 down to 6.9 ps (slice 1), while hold into every SRAM pin
       keeps at least 19.8 ps (full run 11; 21.4 ps in full run 9), so the hold
       that R12 protects is met and R12's own figure is not (R12 gives the
       reason). Hanging the SRAMs against their earliest fan-in register
       rather than the slice mean is not done.
     - ``make report-sram-lead``; hold at FF in sign-off, full runs 4, 5,
       7, 8, 9 and 11
   * - T3
     - The taps carry unequal loads (287 to 1,406 direct sinks), so the heavy
       west taps come late and the balancer pads the others with 79 delay
       buffers, some four in series.
     - medium
     - None in the taps. The padding drew 0.97 of the 19.32 mW that the clock
       network drew at global route in full run 8, against 8.17 mW in the
       leaf buffers, so release 1.2 lightens the leaf level instead (merged
       leaves, sized leaf buffers, no dummy loads). Full run 9's clock
       network draws 10.93 mW at sign-off, against 19.31 mW in full run 8,
       with 1,913 clock buffers and inverters (462.3 um2) against 3,636
       (1,228.2 um2). Moving taps would move every branch's arrival and the
       port budgets that count from them, for under 1 mW. Closed.
     - tree-stage log of full run 4 (CTS-0036); runs/tree_power.rst; sign-off
       power and ``make clock-cells``, full run 9
   * - T4
     - The balancer inserts delay buffers on trunk nets, so the trunk is no
       longer six equal stages and the new nets get no non-default rule.
     - low
     - Accepted: the balancer's padding is what equalises the branches. The
       rule covers the trunk nets as built.
     - tree-stage log of full run 4
   * - T5
     - Derates act on the non-common part of the trunk: about 39 ps of setup
       at SS and 24 ps of hold at FF between registers on either side of the
       root.
     - medium
     - None in the tree. Setup and hold repair see the derates from the tree
       stage on.
     - sign-off setup and hold, full run 4
   * - T6
     - The hold-buffer count depends on the tree: full run 3 spent 9,816.
     - medium
     - The census (runs/hold_census.rst) counts them by branch. Buffers on
       paths whose capture clock is 20 ps or more late fell from 3,158 to 14
       on the tree trial; about 5,500 serve near-zero-skew scan links in
       either tree.
     - ``scripts/hold_census.tcl``, tree trial and full run 4's logs
   * - T7
     - Scan chains are stitched before the taps exist, so a chain crosses tap
       boundaries and the two ends of fe_clk.
     - medium
     - The tree stage stitches every chain again once the tree is built, in
       the tree's order and by placement within each leaf
       (``flow/scan_order.tcl``). On full run 8's placement the links on one
       leaf went from 10,540 to 17,379 of 19,132 (release 1.2 trial 1). On
       full run 9, with the lighter leaves, 17,664 links stay on one leaf, 13
       cross branches, and 272 links carry hold buffers (291) against 5,002
       (5,271) in full run 8. Closed.
     - ``scan-order:`` lines of the tree stage; runs/release12_trials.rst;
       the hold census and ``make scan-check``, sign-off's structure and
       equivalence items, full run 9
   * - T8
     - Nothing balances the core port registers; full run 3 missed the 50 ps
       port skew limit at 61.8 ps.
     - medium
     - The trunks keep every core register within about 30 ps of the mean on
       the tree trial; no step targets the port registers alone.
     - sign-off clocks check, full run 4
   * - T9
     - The port budgets' reference register is picked again at each reading,
       after the tree and at sign-off, so port paths move between the flow
       and sign-off.
     - medium
     - None. The per-mode stage reports show the port paths at each stage.
     - ``make check-margins``, full run 4
   * - T10
     - Sign-off holds register clock pins to 60 ps at TT, while the tree is
       built against 90 ps at SS.
     - medium
     - ``make check-clock-slew`` reads every corner on the final layout. Full
       run 4 then missed the 60 ps at one register (69.9 ps, see T19), and the
       tree stage now holds the leaf wires (T19).
     - ``make check-clock-slew``, sign-off clocks check, full runs 4 and 5
   * - T11
     - The trunk's routing layers are not held, and a 61 um span costs about
       12 ps on M2 and M3 against 5 ps on M6 and M7, so whole halves can
       move after routing.
     - medium
     - The platform routes clock nets on M4 to M7, and the trunk nets take
       the tree's non-default rule. Tap arrivals after routing are measured.
     - sign-off clocks and slack, full run 4
   * - T12
     - A side tap of fe_clk with a single register gets no tree and its
       register sits at an extreme of fe_clk.
     - low
     - Accepted for the fe_clk reset synchronizer's stage; the front-end
       port groups are held by their own check.
     - ``make check-port-balance``, full run 4
   * - T13
     - The latency balancer sees neither derates nor corners nor the edits
       after the tree (SRAM buffers, port groups).
     - medium
     - Every stage after the tree is measured per mode and corner.
     - per-mode stage reports, full run 4
   * - T14
     - A larger SRAM lead costs write-data setup at SS (about 1.8 times the
       FF lead).
     - medium
     - The lead stays at 40 to 80 ps at FF.
     - sign-off setup at SS into the SRAM pins, full run 4
   * - T15
     - The front-end port groups must stay within 30 ps of their means.
     - low
     - Met on the tree trial within 3.7 ps.
     - ``make check-port-balance``, full run 4
   * - T16
     - An ECO's detailed route moves trunk and tree wires.
     - low
     - The ECO stage in the chain only swaps threshold voltages, which keep
       every wire; its routing path stays out of the chain. The slew, port
       and sign-off checks run after it.
     - full run 5 (ECO stage log)
   * - T17
     - A chain head far from its ``scan_in`` port missed setup by 23.2 ps at
       the tree stage.
     - low
     - The tree stage now repairs the scan links' slew after stitching.
     - tree-stage log of full run 4
   * - T18
     - The slack and clocks rows were taken off the pending list before a
       routed run of the trees.
     - low
     - Accepted for the closing run: a miss then reads FAIL and goes back on
       the list with its figure.
     - sign-off verdict of full run 4
   * - T19
     - Found on full run 4, after the review: a register placed far from the
       rest of its clock gate's group sat 83 um from its leaf buffer, and the
       leaf wire gave it 69.9 ps of clock slew at TT against 60. The builder
       also left leaf buffers up to 50 um from the median of their registers.
       A leaf wire's slew barely changes with the corner, so the SDC's 90 ps at
       SS does not hold it to 60 ps at TT.
     - high
     - ``flow/clock_leaves.tcl`` moves such leaf buffers to their registers,
       moves far registers to a nearer leaf of the same branch, and copies a
       leaf buffer for registers that no leaf reaches, so that every register
       is within 30 um of its leaf buffer. On full run 4's placement the worst
       register clock-pin slew of the slow-corner estimate went from 72.3 to
       45.4 ps. Full run 5's sign-off read 29.7 ps at TT at most.
     - sign-off clocks check, full run 5 (passes)

Release 1.2 review
------------------

Release 1.2 recovers area and power after the RTL freeze, so its plan was
worked through the same way before its closing run, against full run 8's
figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The stage logs report 7,510 hold buffers in full run 8, while its final
       layout holds 8,178: the tree stage's hold repair ran two passes and its
       log counts only the second. A target of half the logged count would
       be judged on the wrong base.
     - medium
     - The count is taken from the databases (``make hold-count``, hold
       buffers named by the resizer at any level of the hierarchy), and the
       target is half of 8,178, at most 4,089 in the final layout.
     - ``make hold-count`` on full run 8 (8,178, refused); trials 1 and 2
       (2,959 and 2,553 at global route); full run 9 (2,553 in the final
       layout); full run 11 (3,357)
   * - P2
     - A flat top reads hold inside a block a few ps worse than the block
       alone, and full run 8 kept only +10.0 ps at FF. Lower hold targets
       could end under that allowance with no check failing, since sign-off
       holds hold to zero.
     - high
     - The block keeps a hold floor of +6 ps at FF in both modes at sign-off,
       on top of the 8 ps uncertainty. The hold targets are the floor plus
       each stage's per-endpoint loss to sign-off, and ``make
       check-margins`` fails when the extracted hold at FF falls under the
       floor in either mode.
     - runs/stage_loss.rst; ``make check-margins`` and its bad input (5 ps);
       trial 1 (routed); full run 9 (+9.8 ps at FF in both modes); full run
       10 (+5.9 ps, refused, runs/full10.rst); full run 11 (+8.1 ps)
   * - P3
     - One number in the margin table was both the global-route stage's
       setup repair target and the margin that ``make check-margins`` holds it
       to, so lowering the target to what the losses justify would also loosen
       the check.
     - medium
     - The table gives each stage a repair target and a check margin apart,
       for setup and hold. The check margins stay as they were; the
       global-route setup target is 65 ps, from the largest per-endpoint loss
       of 61.6 ps in full run 8.
     - ``setup_margins.tsv``; ``make check-margins``; full run 9
   * - P4
     - A lighter leaf level can slow the register clock pins, move the port
       registers' arrivals and the reference input's registers, and change
       the nets that feed the SRAM clock buffers, whose output is the worst
       clock pin (86.2 ps at SS against 90 ps).
     - medium
     - Leaves merge only within the 30 um reach, each leaf buffer is sized to
       keep its slow arrival within 3 ps, and the SRAM clock buffers keep
       their BUFx4, each fed from a net that a BUFx24 above the register
       leaves drives. R12's lead still picks that net, and on trial 2 four of
       the eight SRAMs took another such net than in full run 8, since the
       registers' arrivals moved. On trial 2 at global route: worst
       clock pin 85.7 ps at SS, core_clk port registers within 7.2 ps of
       their mean, fe_clk port groups within 5.6 ps, reference input setup
       28.2 ps at SS and hold 11.8 ps at FF.
     - ``make check-clock-slew-grt`` and the port checks on trial 2; sign-off
       clocks and slack items on full run 9 (core_clk port registers 29.1 ps
       at SS against 50, reference input +31.6 ps setup at SS and +12.2 ps
       hold at FF, register clock slew 42.2 ps at TT against 60)
   * - P5
     - Full run 8's capacitance figure (87.0%) was called one of a layout that
       the model was not fitted on, but its placement and tree are full run
       7's, on which the model was fitted.
     - low
     - The README, the pending row and the records now say so. The closing run
       of release 1.2 keeps full run 7's placement, so its figure is given for
       the nets common to full run 8 and for the changed nets apart.
     - README, signoff/pending; ``make cap-split`` on full run 9 (common
       nets 87.0%, changed nets 86.7%, in all 86.9%)
   * - P6
     - The ECO stage's ``repair_design`` judges slew on its own wire estimate.
       On trial 1 it saw one of twelve scan-enable pins over the 320 ps limit
       on one net of 41 loads, and sign-off failed the other eleven.
     - high
     - After ``repair_design``, the stage sizes up the driver of each net
       whose pins are still over their limit on its extracted timing, to the
       narrowest master of the same kind and threshold voltage that leaves
       them 2% under the limit.
     - runs/eco8.rst (trial 1's routed database: 11 violations to 0); sign-off
       electrical item on full run 9
