ECO trial 7: the ECO stage times and repairs the shift mode
==========================================================

The ECO stage timed the routed database against the functional constraints
alone. A miss that only the scan shift mode sees therefore reached sign-off
unrepaired: hold from the reset ports, which the functional constraints drop,
the reset ports' 1 ns crossing bound with the tester's 0.1 ns input delay, and
the 2 ns scan port budgets. The stage now times both modes at the slow and fast
corners on each extraction, repairs the first mode that misses, and times both
again after every repair.

How the stage runs
------------------

Each check extracts the database in a session of its own, as before, and then
times it in one session for each mode, the functional mode first. Each session
reads its mode's SDC and nothing else. The first mode that misses is repaired
in its own session with the stage's usual repairs and routed in rounds, as
run record "ECO trial 5" describes. The result is extracted and both modes are
timed again, because the modes share every cell outside the test bypass and a
repair in one can cost the other. You get at most four repairs, and a fifth
check only times and warns. With nothing to fix in either mode the result is
a copy of the input, as before. Every session runs at 4 threads.

Each session prints its figures under its mode and check, and the stage ends
with one line for each mode on the result's extraction:

.. code-block:: text

   eco: func, check 1, 5_3_fillcell.odb extracted: worst setup 31.7 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: shift, check 1, 5_3_fillcell.odb extracted: worst setup 37.7 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: result, func mode: worst setup 31.7 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations, 0 clock nets over the slew limit
   eco: result, shift mode: worst setup 37.7 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations, 0 clock nets over the slew limit

Loading the two modes
---------------------

This OpenROAD has OpenSTA's modes (``define_scene -mode``, ``read_sdc -mode``),
and they were tried first, in one session on full run 8's
``5_3_fillcell.odb`` with the stage's own extraction. ``define_scene -mode
shift`` stopped with ``STA-1572 mode shift not found``. ``read_sdc -mode shift``
after ``func.sdc`` stopped at the uplink budget, and the session timed
nothing afterwards (``report_checks`` found no path):

.. code-block:: text

   Error: shift.sdc, 43 ul_valid already has an input delay with a reference pin,
   which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

Both constraint files take their port budgets from sign-off's
``at_mean_arrival``, which keeps a port's reference-pin input delay for the
whole session, whatever the mode. The stage therefore loads one SDC at a time,
each in a fresh session, which is also how sign-off and the mode reports time
the modes.

The shift mode needs its own clock-gate views. The kit makes the falling arc
of each clock gate's clock conditional on ``ENA`` or ``SE``, and with
``scan_en`` held at 1, OpenSTA passes no clock through the gates. With the
kit's views, the shift session on full run 8 reported 18,809 unconstrained
endpoints (``check_setup -unconstrained_endpoints``) and a worst setup of
31.6 ps. With copies of the views without that condition, as the mode reports
make them, it reported none and 37.7 ps. The stage writes the copies into
``5_4_eco/liberty`` in the results folder, checks that exactly one condition
went from each clock gate (10 in each of the four sequential libraries), and
gives them to both modes. The functional figures did not change (31.7 and
10.0 ps, as full run 8's stage log).

Note that a scan link is timed in both modes. The scan flop's ``SI`` check
has no condition on ``SE``, and the functional report's worst hold is itself a
scan link (``u_front/u_interp/inner_difference[65]$_DFFE_PP_/SI``, 10.0 ps at
FF in both modes). A scan link without its hold buffer would therefore miss
in both modes, so the bad inputs below take the reset port's paths, which
only the shift mode times.

Runs
----

Every run read full run 8's ``5_3_fillcell.odb`` or a copy of it made by the
cases in ``tests/cases/eco/``, in build/dev/ecoshift/, with jemalloc and 4
threads, while other stage runs shared the machine. The first run of each case
used the stage before its last edit, which changed one log line and two
comments. The repeat runs below used the committed scripts, whose later edits
touched comments only.

.. code-block:: text

   LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2 \
     make FLOW_BUILD=build/dev/ecoshift/flow NUM_CORES=4 orfs-run RUN_SCRIPT=$PWD/flow/eco.tcl

The stage of commit 66fb5fe ran from an archive of that commit's ``flow/`` and
``constraints/`` with ``GOKYO_ROOT`` pointed at it.

Unchanged database
~~~~~~~~~~~~~~~~~~

Neither mode had anything to fix, and ``5_4_eco.odb`` was a byte-equal copy of
the input in both runs (5 min 20 s and 6 min 47 s, 3.3 GB at most). The stage
of commit 66fb5fe, which times the functional mode alone, took 3 min 6 s and
2 min 52 s on the two bad inputs below. The stage's figures lie within 1.6 ps
of sign-off's on full run 8:

.. list-table:: Full run 8, stage on its own extraction against sign-off
   :header-rows: 1

   * - Mode
     - Setup, stage
     - Setup at SS, sign-off
     - Hold, stage
     - Hold at FF, sign-off
   * - func
     - 31.7 ps
     - 33.3 ps
     - 10.0 ps
     - 10.0 ps
   * - shift
     - 37.7 ps
     - 39.3 ps
     - 10.0 ps
     - 10.0 ps

Both worst setup paths end where the mode reports' do, on port paths from
``ref_data[17]`` and from ``core_rst_n``. Their budgets count from a reference
register that ``at_mean_arrival`` chooses, with both corners loaded in the
stage and one in sign-off, which is the likely cause. It was not traced
further.

Shift-only hold miss
~~~~~~~~~~~~~~~~~~~~

``tests/cases/eco/shift_hold_bad.tcl`` finds the worst hold path from
``core_rst_n`` in the shift mode on placement parasitics, removes the hold buffers on it, hangs their
loads on their input nets, and routes the three joined nets with the stage's
route and check sessions (3 min 36 s):

.. code-block:: text

   shift-hold-bad: worst hold path from core_rst_n ends at u_overflow_sync/dst_toggle_q$_SDFF_PP0_/D, 32.9 ps, with 3 hold buffers
   shift-hold-bad: removed hold17371 (BUFx2_ASAP7_75t_R), loads of net17370 moved to core_rst_n
   shift-hold-bad: removed hold10521 (BUFx2_ASAP7_75t_R), loads of net10520 moved to net143
   shift-hold-bad: removed hold11126 (BUFx2_ASAP7_75t_R), loads of net11125 moved to _1326_
   eco: detailed route left 0 violations
   eco: 1 boxes checked around the touched nets, 0 violations on them

The stage of commit 66fb5fe passed it through:

.. code-block:: text

   eco: routed, extracted: worst setup 31.7 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: nothing to fix, 5_4_eco.odb is a copy of 5_3_fillcell.odb

The new stage found the miss in the shift mode alone, inserted two hold
buffers (``hold18814`` and ``hold18815``, both ``BUFx2_ASAP7_75t_R``), routed
four nets clean in one round, and found both modes clean on the result's
extraction (13 min 51 s, 5.5 GB at most):

.. code-block:: text

   eco: func, check 1, 5_3_fillcell.odb extracted: worst setup 31.7 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: shift, check 1, 5_3_fillcell.odb extracted: worst setup 98.8 ps, worst hold -10.9 ps, 0 slew and 0 capacitance violations
   u_overflow_sync/dst_toggle_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  336.00  325.10  -10.90 (VIOLATED)
   u_overflow_sync/dst_pulse$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  337.71  328.33   -9.37 (VIOLATED)
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: shift, check 1, round 1 clean, 0 held nets freed and 0 spots blocked in all
   eco: func, check 2, shift1.odb extracted: worst setup 31.7 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: shift, check 2, shift1.odb extracted: worst setup 35.1 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: 5_4_eco.odb written after 1 repair

.. list-table:: Shift-only hold case, stage figures on its own extraction
   :header-rows: 1

   * - Database
     - func setup
     - func hold
     - shift setup
     - shift hold
     - ``u_core_reset`` first stage, shift hold
   * - full run 8
     - 31.7 ps
     - 10.0 ps
     - 37.7 ps
     - 10.0 ps
     - 28.8 ps
   * - bad input
     - 31.7 ps
     - 10.0 ps
     - 98.8 ps
     - -10.9 ps
     - 4.7 ps
   * - after the stage
     - 31.7 ps
     - 10.0 ps
     - 35.1 ps
     - 10.0 ps
     - 10.6 ps

The two hold buffers cost the reset crossing 63.7 ps of shift setup, which
the repair held above its 5 ps margin in the same session. They left the
functional figures as they were.

Shift-only setup miss
~~~~~~~~~~~~~~~~~~~~~

``tests/cases/eco/shift_setup_bad.tcl`` finds the worst setup path from
``core_rst_n`` in the shift mode, the reset crossing into the cleaned FIFO's
write-side synchronizer, and swaps each low-threshold cell on it to its
regular-threshold twin, which has the same outline and pins, so every wire
stays (42 s):

.. code-block:: text

   shift-setup-bad: worst setup path from core_rst_n ends at u_cleaned_fifo/u_wr_reset_sync/stage_q[0]$_DFF_P_/D, 36.8 ps, through 8 cells
   shift-setup-bad: input144 swapped from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   shift-setup-bad: _2632_ swapped from OR2x2_ASAP7_75t_L to OR2x2_ASAP7_75t_R
   shift-setup-bad: _2634_ swapped from NAND2x2_ASAP7_75t_L to NAND2x2_ASAP7_75t_R
   shift-setup-bad: place8591 swapped from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R
   shift-setup-bad: place8590 swapped from BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R
   shift-setup-bad: place8589 swapped from BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R

The functional mode times the last four cells too, on the crossing from the
core reset synchronizer, but with 673.4 ps to spare on full run 8. The stage
of commit 66fb5fe again printed ``nothing to fix`` with 31.7 and 10.0 ps. The
new stage swapped three cells back in the shift mode, and nothing needed new
wires (11 min 56 s, 5.3 GB at most):

.. code-block:: text

   eco: func, check 1, 5_3_fillcell.odb extracted: worst setup 31.7 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: shift, check 1, 5_3_fillcell.odb extracted: worst setup -40.9 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   eco: shift, check 1, no net changed, nothing to route
   eco: func, check 2, shift1.odb extracted: worst setup 31.7 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: shift, check 2, shift1.odb extracted: worst setup 8.1 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations
   eco: 5_4_eco.odb written after 1 repair

.. list-table:: Shift-only setup case, stage figures on its own extraction
   :header-rows: 1

   * - Database
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - full run 8
     - 31.7 ps
     - 10.0 ps
     - 37.7 ps
     - 10.0 ps
   * - bad input
     - 31.7 ps
     - 10.0 ps
     - -40.9 ps
     - 10.0 ps
   * - after the stage
     - 31.7 ps
     - 10.0 ps
     - 8.1 ps
     - 10.0 ps

The cells swapped back were ``place8589``, ``place8590`` and ``place8591``.
The repair stops at its 5 ps margin, so the crossing keeps 8.1 ps rather than
full run 8's 37.7 ps.

Repeat runs
~~~~~~~~~~~

Both cases ran again through the target ``eco-shift-bad``, which makes each
input and runs the stage on it. Its recipe was read from a makefile of its own
beside the project's Makefile (33 min 54 s for both, 5.5 GB at most):

.. code-block:: text

   make -f Makefile -f build/dev/ecoshift/mk/eco_bad.mk FLOW_BUILD=build/dev/ecoshift/flow eco-shift-bad
   eco-shift-bad: both shift-only misses found and repaired

.. list-table:: Databases of the two runs of each case (md5)
   :header-rows: 1

   * - Case
     - Input, both runs
     - ``5_4_eco.odb``, both runs
   * - hold
     - fbbd375f
     - 1e995069
   * - setup
     - 74e6a81f
     - 38b57cdd

Each case's input and result were byte-equal in the two runs.

Not run or not checked
----------------------

- The final stage and sign-off on the repaired databases.
- A database that misses in both modes, or whose repair in one mode breaks the
  other. The second and later repairs read a database that an earlier repair
  wrote, where only the touched nets keep guides. A held net that such a
  repair must free takes its guides from the stage's input, so a net that an
  earlier repair created has none there and stops the stage.
- The test margins of run record "ECO trial 6" (``GOKYO_ECO_SETUP_MARGIN=45``,
  ``GOKYO_ECO_HOLD_MARGIN=12``). They now apply to both modes, and the shift
  mode's reset crossing (37.7 ps) misses a 45 ps goal, so the setup case will
  no longer end at chain trial 18's database.
- A change to ``constraints/shift.sdc`` does not yet make the flow run the
  stage again, and the flow guide's ECO section still describes the functional
  mode alone.
- Why the stage's setup lies 1.6 ps under sign-off's on the port paths.
