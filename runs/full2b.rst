Full run 2, sign-off repeated with amended constraints
======================================================

``SIGNOFF_ARGS=--record make signoff NUM_CORES=8 ROUTE_CORES=12`` in the clean
clone of full run 2, pulled to commit 86924dd. Every flow stage was up to date
by its content key (synth 3ae540a6fcd4e53a to gds 67a0c4c5ad9f54d0), so only
the sign-off run and the own checks ran, on full run 2's layout, with the
scan port budgets added to the sign-off configuration, the pending list cut to
the real misses, and a 10 ns bound on the shift-mode reset crossings.

.. code-block:: text

   SIGNOFF FAIL gokyo_clic (not signed off): 22 passed; failed: sdc, record; open: rtl, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  sdc          22 of 23 items passed, 790 s
           fail limits/shift: set_max_delay: 10 (at most 1)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row gokyo_clic:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared

The 10 ns bound broke the specification's 1 ns limit on any maximum delay,
so it was taken out. The resets in scan shift now have 0.1 ns outside the
block instead of 2 ns, which the 1 ns crossing bound to the other clock's
reset synchronizer holds (0.42 ns to the ports' reference register and 0.34 ns
of path at SS). A budget of zero was refused too ("max above 0").

With that, ``signoff run --only sdc,slack,exceptions,constrained --record`` on
the same layout (commit ef6ac55, with the resets at 0.1 ns in the shift constraints) gave:

.. code-block:: text

   SIGNOFF FAIL gokyo_clic (not signed off): 3 passed; failed: record; open: slack; not run: ...
   OPEN  slack        32 of 36 items passed, 405 s
           fail setup/func/SS: -0.00787 ns (at least 0), scan_in[1] to g_slice[0].u_slice/u_port/g_addend[2].first_stored[1]$_DFF_P_/SI
           fail hold/shift/SS: -0.025353 ns (at least 0), core_rst_n to u_core_reset/u_sync/stage_q[0]$_DFF_P_/D
           fail hold/shift/TT: -0.025188 ns (at least 0), core_rst_n to u_core_reset/u_sync/stage_q[0]$_DFF_P_/D
           fail hold/shift/FF: -0.027174 ns (at least 0), core_rst_n to u_core_reset/u_sync/stage_q[0]$_DFF_P_/D
   PASS  exceptions   3 of 3 items passed, 827 s
   PASS  constrained  19 of 19 items passed, 827 s
   PASS  sdc          23 of 23 items passed, 828 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row gokyo_clic:record: remove the row
           note: 7 figures were written to runs/signoff.csv, not compared
   figures: period_ns=1 setup_slack_ns=-0.00787 hold_slack_ns=-0.027174 timed_endpoints=78292 exceptions=14 excepted_endpoints=636 max_delays_ns=1

The shift-mode setup miss is gone; the shift hold miss at the core reset
synchronizer and the functional setup miss at one scan input remain. The
record row is now removed from the pending list.

Own checks of this run: reset check, scan shift, layout and the stage margins
pass (route stage 2.9 ps reported against -7.9 ps extracted, a loss of 10.8 ps
within its 25 ps margin; global route 28.2 ps within 40 ps); clock slew (30
pins over 90 ps at SS) and capacitance (63.6% within 15%) fail, as in full run
2. Each bad-input case was refused.

runs/signoff.csv holds the figures that ``--record`` wrote: those of this run,
with the timing figures renewed by the run with the final constraints.
