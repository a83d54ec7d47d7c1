Mutants
=======

``make mutants`` (``signoff run --only mutants``) draws 30 mutants over all
modules and 20 more in control logic. Runs at commit 503259f and after:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Survivors, all / control
   * - commit 5b02717
     - pass
     - 4 / 3
   * - slice rework, before the sharper search case
     - fail (25 of 30 caught over all modules)
     - 5 / 5
   * - commit 503259f (search lag on the last lane, tracking on antenna 0)
     - pass
     - 4 / 6
   * - front-end port register and reset copies
     - pass (26 of 30, 14 of 20)
     - 4 / 6
   * - commit 89ffb53 (cases for the survivors, pacer fix N7), CI run
     - pass (29 of 30, 15 of 20)
     - 1 / 5
   * - faults of release 1.2 repaired, CI-equivalent run
     - pass (26 of 30, 14 of 20)
     - 4 / 6
   * - cases for the survivors of that run (track_wrap), CI-equivalent run
     - pass (28 of 30, 15 of 20)
     - 2 / 5

The search case now plants a lag on the last lane with bit 4 of the lag
clear, which caught a lane that never adds and a stuck bit of the search
result. Survivors of the last run:

- ``clic_decoder``: bit 11 of the block-order difference inverted. The
  order check reads only the sign of the difference.
- ``clic_slice_saturating_adder``: the low bits of one overlap-add adder's
  saturated value stuck at 0 on antenna 1, so that upward saturation gives
  0. No case saturates the second update of a word.
- ``clic_correlator``: the I sign of the odd position in the held aligned
  pair inverted. The planted lag of the search case wins even so.
- ``pulse_sync``: the overflow toggle stuck. The overflow case also breaks
  the tag order, which sets the same flag, so the overflow path alone is not
  seen.
- Control: a pacer take condition, the interpolator's phase bit for the FIR
  mark, the ring's early-round count, a slice's own-beat reset constant, and
  two conditions of the slice port's clear sequence. The last three only
  change behaviour within the 268-cycle clear or the first rounds after it,
  where the bench checks no exact cycle.

Tests for the survivors
-----------------------

Each survivor above was applied by hand to a copy of ``rtl/`` outside the
repository, only in the drawn instance where the mutant names one (slice 1,
adder of component 2; slice 2; slice 3; slice 5). The bench was built from
the copy with the Verilator options of the sign-off bench run, and all 12
runs were run on it. Five survivors now fail a run. The other five change
nothing that the ports show, for the reasons in the table.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the ports show
     - Test
     - Hand-mutated copy
   * - ``clic_slice_saturating_adder``, slice 1, component 2
     - Upward saturation of a second update gives 0 instead of 32767.
       Downward saturation is unchanged.
     - boundaries: a second period with full-scale samples around four
       block boundaries saturates both updates of a word, both ways, in
       every component of every antenna (192 saturated updates in the model)
     - both boundaries runs fail, first at round 196 of antenna 1, odd I
       of 24000 - 0 where 24000 - 32767 is expected
   * - ``clic_correlator``, ``aligned_odd[4]``
     - The search correlates every odd position with its I sign negated,
       which lowers the true lag and raises a lag whose odd positions carry
       I negated.
     - search: a second search against the reference at lag 250 and a
       decoy at lag -300 with I negated at odd positions (magnitudes 40,610
       and 25,640 in the model, at most 26,056 elsewhere)
     - search fails: best lag and D - D_NOM read -300 (fed4) instead of 250
   * - ``pulse_sync``, overflow toggle stuck
     - An overflow whose kept beats stay in tag order does not set
       ``st_timing_lost``.
     - timing_lost: nine beats at a 250 ps ``fe_clk`` into the empty FIFO,
       so only the ninth, a tag 0, is lost and no beat follows it
     - timing_lost fails twice, ``st_timing_lost`` 0 where 1 is expected
   * - ``clic_slice_port`` ``clear_last``, slice 3
     - A clear that starts with the port on address 255 ends at once, so the
       words that still hold updates are not cleared.
     - timing_lost: a third period drops the tag 0 of round 255, after every
       slice has read word 255, while words 256 to 261 hold updates
     - timing_lost fails in rounds 1 to 5 of the next period on antenna 3
   * - ``clic_pacer`` take condition
     - ``ref_ready`` is low in cycles 9 to 11 of a window whose needed sample
       is still missing, where the specification keeps it high while the
       stream is behind (Pacing).
     - every run: a held-back reference word sees ``ref_ready`` high from the
       first cycle of its window until it transfers
     - deadline fails in cycles 9, 10 and 11 of the window of the sample
       presented in cycle 9, which the RTL passes
   * - ``clic_decoder``, bit 11 of the block-order difference
     - Nothing. The order check reads only bit 31 of the difference, so the
       mutant is equivalent. A Yosys ``sat -prove`` of the two compares
       passes, and fails as it should with bit 31 inverted.
     - packets: headers 3,000 samples behind and 2^31 ahead are dropped (a
       check of the rule, which the mutant passes)
     - all runs pass
   * - ``clic_interp`` ``meta_fir`` load condition
     - Nothing. The mutant loads the FIR flag in the cycle before the
       release instead of at phase 1, and the pacer holds the flag from one
       window close to the next, which are further apart. A probe on a copy
       compared both loads at all 19,900 releases of the 12 runs and found a
       difference only at 0.5 and 2.5 ns, in reset from a random start
       state.
     - none
     - all runs pass
   * - ``clic_ring`` ``early_rounds`` bit 4
     - Nothing. The count starts at ``LEAD``/2 - 1, at most 15, so bit 4 of a
       decrement is always 0.
     - none
     - all runs pass
   * - ``clic_slice`` ``own_stage`` reset value, slice 2
     - Nothing. The false own beat in the first cycle after a core reset asks
       for a read that the following buffer clear cancels or overwrites, and
       its captured word is replaced by the read of round 0 before any
       subtraction.
     - none
     - all runs pass
   * - ``clic_slice_port`` ``cleared`` in the access choice, slice 5
     - Nothing. After the 256 clearing writes the port writes zeros from
       address 0 again until the 268-cycle clear ends, and every request is
       held off during the clear.
     - none
     - all runs pass

The new check on ``ref_ready`` failed on the frozen RTL. In the deadline
run, ``ref_ready`` was low for one cycle, cycle 11 of the window whose sample
is presented 40 cycles late, although the stream is behind:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 25 s
           fail run/test=deadline,fe_phase_ps=1700: BENCH FAIL: 1 errors in deadline, after:
           [5822.500 ns] ERROR ref_ready low in cycle 11 of a window whose sample da45e315 is outstanding

The pacer's look-ahead for ``ref_ready`` counted a missing sample as late
only in the first cycle after the window closed, while its classification of
the sample at the port counts the second cycle as well (the late flags lag a
new limit by two cycles). The take condition now covers both cycles (design
review N7), and the bench passes 16 of 16 items:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 21 s

The new cases raise the bench's simulation time (``rtl_simulation_s``) from
2.9 s to 5.3 s, most of it the second search (7,830 rounds), and the search
case file grows from 1.4 MB to 4.3 MB. The check on the new bench (the CI run of commit 89ffb53 in the table at the
top) caught four of the five survivors that the hand-mutated copies showed
caught. The fifth, ``clear_last`` of slice 3, still survives as drawn: the
drawn mutant sticks the comparison at 0 only in the logic of ``clear_last``,
and the third period of the timing_lost run does not reach a clear that
starts on address 255 in that form. It stays listed as a weakness of the
bench, with the five survivors that the ports cannot show (decoder bit 11,
``meta_fir``, ``early_rounds`` bit 4, ``own_stage``, and ``cleared`` in the
access choice).

Survivors after the release 1.2 repairs
---------------------------------------

The CI-equivalent run on the repaired tree (``signoff run --only
lock,design,bench,mutants,coverage``) passed at the bars, with four new
survivors beside the seven listed above:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 464 s
           note: survivor 7 (all): rtl/clic_tracker.sv:143: u_front.u_tracker.config_write_q inverted
           note: survivor 18 (all): rtl/clic_corr_peak.sv:47: bit 5 of '-odd_re' stuck at 1, in the logic of u_correlator.u_peak.abs_odd_re (Yosys's $neg, pin Y, bit 5 of 28)
           note: survivor 20 (all): rtl/clic_control.sv:186: u_front.u_control.enable_ready_next stuck at 0 in 'tick_candidate_next && enable_ready_next', in the logic of u_front.u_control.enabling_next
           note: survivor 99 (control): rtl/clic_pacer.sv:734: 'settle_next == 2'd2' stuck at 1 in '!window_open_next && settle_next == 2'd2', in the logic of u_front.u_pacer.can_open_next

Each of the four was applied by hand to a copy of ``rtl/`` outside the
repository, only in the logic that it names, and the twelve runs were run on
the copy. All twelve passed on each copy with the old cases. The new scenarios
sit at the end of the track_wrap case. Three of the survivors now fail that
run. The fourth changes nothing that the ports show for the inputs that the
specification covers.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the ports show
     - Test
     - Hand-mutated copy
   * - ``clic_corr_peak``, bit 5 of the negated odd I sum stuck at 1
     - The absolute value of a negative odd-lane I sum gains 32 when its bit 5
       is clear. In tracking the odd lane is the late sum, so the
       discriminator falls by 32. The late I sums of the old tracking periods
       were either positive or met steps at ``TRK_SHIFT`` 9 to 12, where 32
       moved no step.
     - track_wrap: tracking at ``TRK_SHIFT`` 4 whose late sums have a
       negative I part in six accumulations with steps below the clamp, so
       that an error of 16 moves ``MU``
     - track_wrap fails from round 32 of that period, output one or two LSB
       off on several antennas
   * - ``clic_control``, ``enabling_next`` without ``enable_ready_next``
     - ``st_enabled``, ``st_search`` and ``st_track`` rise one cycle after the
       tick of round 0. By the RTL, the window of round 0 also opens a cycle
       late, which no sample can reach, since the stream follows
       ``st_enabled``.
     - track_wrap: an enable whose tick is counted from a tick seen on
       ``ref_ready`` (below); ``st_enabled`` low in the cycle before that
       tick and high in its cycle
     - track_wrap fails at the counted tick, ``st_enabled`` 0 where 1 is
       expected
   * - ``clic_pacer``, the settle count left out of ``can_open_next``
     - A window opens at a tick that follows a change of the next word's
       offset or position by fewer than three cycles. Tracker results must be
       pending three cycles before their tick (an assertion checks it), so
       only a register write before an enable does this. After a ``LEAD``
       write checked in the cycle before the tick, round 0 releases the word
       of the old ``LEAD``/2 while the slices work with the new one, and every
       word is reconstructed in the wrong round.
     - track_wrap: the same counted enable, with the ``LEAD`` write checked
       in the cycle before its tick and the tracking period after it checked
       bit-exact with the new ``LEAD``
     - track_wrap fails from round 24 of that period on every antenna
   * - ``clic_tracker``, ``config_write_q`` inverted
     - Nothing. The mutant drops the warning in the cycle after a write and
       gives it in every other cycle before the enable, so every window of
       round 0 opens three cycles after its tick, and after a write checked
       in the cycle before the tick one cycle earlier than the RTL's. A write
       that changes D holds the window anyway, through the change of the
       offset itself. The first sample that round 0 can take comes at least
       eight cycles after the tick (the stream follows ``st_enabled``, then
       five header words and two cycles of low ``ref_ready``), after either
       window has opened. Only a block header accepted between the ``CTRL``
       write and the tick would give round 0 a need, and the specification
       does not fix what such a header does (the model declines it).
     - none
     - all runs pass; a probe on a copy, in the track_wrap run, showed the
       windows of round 0 of its 45 enables open with the RTL's words and
       offsets, 32 of them three cycles later than the RTL's, 8 one or two
       later, 2 at the same cycle, and 3 one cycle earlier, the counted
       enable's among them

The bench can wait only for uplink beats or for core cycles, and the phase of
a tick against the beat that the bench drove moves from round to round, so a
check tied to one exact tick needs a tick that the bench has seen. The counted
enable takes it from a search period whose last window takes the last two
samples of the stream, held back until that window's tick. At the full load
29 rounds span 472.004 core cycles, so the enable is written to take effect
at the tick 472 cycles later. On the RTL, the track_wrap run passed at 340
phases between the clocks from 0 to 1,017 ps in 3 ps steps, and at 41 from 0
to 2,000 ps in 50 ps steps. The copies for survivors 18, 20 and 99 failed it at
each of 21 phases from 0 to 2,000 ps. The mutated build of the earlier sign-off run,
with one mutant selected at a time, fails the new track_wrap run for 18, 20
and 99 and passes it for 7.

The check on the new cases caught the three survivors as drawn, and its
survivors are the seven that the ports cannot show, or that no short case
reaches (decoder bit 11, ``config_write_q``, ``meta_fir``, ``early_rounds``
bit 4, ``own_stage``, ``clear_last`` and ``cleared``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 394 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``mutants_percent``
     - 86.7
     - 93.3
   * - ``control_mutants_percent``
     - 70.0
     - 75.0
   * - track_wrap simulated time
     - 43 us
     - 47 us
   * - ``rtl_simulation_s``
     - 7.85
     - 9.03 (7.52 in a bench-only run)

The figure of 9.03 s came with the machine under other load: the search run,
whose case did not change, took 4.8 s in it against 3.5 s before.
