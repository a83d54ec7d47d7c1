ECO trial 5: freeing the held nets that block the touched ones
================================================================

Chain trial 11 (runs/eco4.rst) stopped the ECO stage on a corner-spacing
violation between a new wire and a held one, because the detailed router does
not hold a new wire to every rule of special wiring. This record covers the
trials that repair such a violation inside the stage: the held net that a
violation names is freed and routed again with the touched nets, its guides
copied from the input database.

Every trial ran flow/eco.tcl on full run 5's 5_3_fillcell.odb (equal to full
run 6's) at 4 threads with jemalloc, in build/dev/eco6 and build/dev/eco7:

.. code-block:: text

   LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2 GOKYO_ECO_HOLD_MARGIN=12 \
     make FLOW_BUILD=build/dev/eco6 NUM_CORES=4 orfs-run RUN_SCRIPT=$PWD/flow/eco.tcl

``GOKYO_ECO_HOLD_MARGIN`` and the new ``GOKYO_ECO_SETUP_MARGIN`` ask for more
slack than sign-off does, so that a database with nothing to fix gives the
stage work. They are test settings; ``make signoff`` sets neither.

How a round works
-----------------

The stage writes the patched database (repairs made, touched nets' wires
removed and routed again globally) once. Each round then routes from it in a
session of its own (flow/eco_route.tcl) and checks the result in a fresh one
(flow/eco_check.tcl). What a round finds acts in every later round:

- a held net that the router leaves a violation against, which it cannot
  move, is freed: its wire is removed and its guides are copied from the input
  database, which keeps the global-route stage's guides on every net
  (``odb::dbGuide_create`` with the source guide's layers, box and flags). The
  incremental global route gives no guides to a net whose pins did not change
  (runs/eco4.rst, chain trial 10), so copying them is what lets the router
  take the net at all;
- the spot of each violation that the check finds on a touched net becomes a
  blockage on its layer, 40 nm wider on every side than the violation's box,
  for the route only (M2's corner spacing is 20 nm and its end-of-line
  keep-out reaches 31 nm). The blockages are removed before the result is
  written.

The stage stops with an error when a round fails without naming a held net or
a spot, when a round names nothing new, or after the eighth round. Trials 12
to 17 below ran earlier forms, in which the check's violations freed the held
net too; that form is what commit 67e099b, the commit of full run 7, holds.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Form
     - Result
   * - chain trial 12 (commit 67e099b), hold margin 12 ps
     - one net named by the check is freed in each round, four rounds at most
     - 16 hold buffers, 32 nets. Round 1 as chain trial 11 (31, 6, 0
       violations; the check names ``u_front/u_interp/net8673``). Round 2 freed
       it: 46, 9, 0, and the check named ``u_front/u_interp/_04481_`` against
       the freed net's new wire. Round 3 freed both: 44, 9, 0, and the check
       found nothing. 23 min 56 s, 7.8 GB at most
   * - chain trial 13, setup margin 45 ps
     - as 12
     - 35 threshold-voltage swaps, then 7 cells sized up and 2 pin swaps; 39
       cells and 37 nets touched, 53 untouched nets' wires copied back. The
       route ended with two shorts on M2 near (112.2, 94.4) um, between
       touched nets and the held nets ``u_front/late_event_next`` and
       ``net16237``, at every pass up to the 64th; the stage stopped. 11 min
       59 s
   * - chain trial 14, setup margin 45 ps
     - as 12, and the held nets named in the router's own violations are freed
       too
     - round 1 as trial 13; round 2 freed the two nets and routed clean, and
       the check found 5 violations against 5 held nets; round 3 (7 freed): 5
       against 4; round 4 (11 freed): 2 against 2; stopped at the fourth
       round. 23 min 15 s, 6.8 GB
   * - chain trial 15, setup margin 45 ps
     - as 14, and every held net with a shape within 1 um of a named
       violation is freed too
     - round 2 freed 70 nets and kept 4 violations between
       ``u_front/_1003_`` and ``u_front/_1016_`` at (97.32, 95.17) um through
       all 64 passes; round 3 freed 107 nets and routed clean, and the check
       found 21 violations against 17 held nets; round 4 had 665 nets to route
       and was stopped by hand. Taken out: each freed net is routed anew and
       meets more held wires than it relieves
   * - chain trial 16, setup margin 45 ps
     - as 14, eight rounds at most, the router's passes capped at 24 (from 64:
       a violation against a held net stays in every later pass, and no round
       of trials 12 to 14 needed more than 6 passes to a clean route)
     - rounds 2 to 5 each routed clean within 6 passes, and the check found
       5, 6, 1 and 1 violations on the touched nets (12 held nets freed by
       round 6). Round 6 was stopped at its fifth pass by a memory guard, at
       2.5 GB available, while full run 7's detailed route shared the machine.
       Round 2 named 4 nets where trial 14's round 2 named 5; trial 14 ran
       round 1 to 64 passes, which leaves its shorts against other held nets
       (run record "ECO trial 6")
   * - chain trial 17 (commit 37adfdd), setup margin 45 ps
     - as 16
     - rounds 1 to 5 as trial 16; round 6 left router violations, and the
       check found 4 violations in round 7 and 2 in round 8; the stage stopped
       after eight rounds with 17 held nets freed. 33 min 3 s, 8.7 GB
   * - chain trial 18 (commit 15850ef), setup margin 45 ps
     - held nets freed only for the router's own violations; each spot of the
       check's violations blocked for later rounds, as described above
     - round 1 as trial 13 (two shorts); round 2 freed the two held nets and
       routed clean, and the check found 5 violations at 4 spots; round 3,
       with the 4 spots blocked, 1 more (between ``net16314`` and
       ``net16244``, M3); round 4, with 5 spots blocked, was clean. The five
       spots lie on M3 between (114.9, 93.0) and (121.6, 95.6) um, beside the
       north ports. Worst setup after the ECO, extracted, +33.3 ps (from
       +24.2). 17 min 0 s, 6.5 GB
   * - chain trial 19 (commit 15850ef), hold margin 12 ps
     - as 18
     - round 1 as chain trial 11 (the check finds the corner spacing against
       ``net8673`` on M2 at (147.52, 74.65) um); round 2, with that spot
       blocked, was clean, and no held net was freed. Worst hold after the
       ECO +12.0 ps (from +9.9). 17 min 5 s, 7.6 GB

Sign-off of chain trial 12's layout
-----------------------------------

The final stage and GDS were made from chain trial 12's result (``make
FLOW_BUILD=build/dev/eco6 NUM_CORES=4 orfs-do-finish orfs-do-gds``, with the
flow's ``PRE_FINAL_REPORT_TCL``), and ``signoff run`` read them from a copy of
the configuration that points at that folder, with ``--only
placement,routing,antenna,drc,lvs,parasitics,slack,electrical,structure,equiv
-j 4``. Every check that ran passed; the antenna check reported itself not
applicable, as on every run of this project:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 39 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 400 s
   PASS  slack        36 of 36 items passed, 401 s
   PASS  routing      6 of 6 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 1589 s
   SIGNOFF PARTIAL gokyo_clic (not signed off): 9 passed; not applicable: antenna; not run: ...

Its slack figures: functional setup +24.1 ps at SS (as full run 6), hold
+12.0 ps at FF (full run 6: +9.9 ps), shift setup +79.5 ps at SS. This is the
first layout routed by the ECO stage that passes sign-off's routing check
(chain trial 7, runs/eco4.rst, failed it on one corner spacing). The finish,
GDS and sign-off steps took 45 min 30 s together at 4 threads.

Sign-off of chain trial 18's layout
-----------------------------------

Made the same way from chain trial 18's result in build/dev/eco7 (copy of the
configuration pointing at that folder, ``--out build/dev/eco7/signoff18``):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 39 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  electrical   13 of 13 items passed, 402 s
   PASS  parasitics   3 of 3 items passed, 406 s
   PASS  slack        36 of 36 items passed, 407 s
   PASS  routing      6 of 6 items passed, 959 s
   PASS  drc          3 of 3 items passed, 1461 s
   SIGNOFF PARTIAL gokyo_clic (not signed off): 9 passed; not applicable: antenna; not run: ...

Functional setup at SS is +33.3 ps (full run 6: +24.1), +166.5 ps at TT and
+207.4 ps at FF; shift setup +79.9 ps at SS; hold +9.9 ps at FF, as before.
The sign-off figure of setup at SS equals the stage's own figure after the
ECO. The finish, GDS and sign-off steps took 43 min 25 s together at 4
threads.

Sign-off of chain trial 19's layout
-----------------------------------

Made the same way from chain trial 19's result in build/dev/eco6 (``--out
build/dev/eco6/signoff19``): all nine checks that ran passed, routing 6 of 6
and DRC 3 of 3 among them (``SIGNOFF PARTIAL gokyo_clic (not signed off): 9
passed; not applicable: antenna``). Functional setup at SS is +24.1 ps and
hold at FF +12.0 ps. The finish, GDS and sign-off steps took 43 min 8 s
together at 4 threads.

Not run or not checked
----------------------

- A repair of slew or capacitance: none of the trials had such a miss.
- Buffering: the setup repair of trials 13 to 18 sized cells and swapped pins
  but inserted no buffer (``makeBufferedNet failed`` on the one driver it
  tried); the hold repair inserted buffers.
- The stage times the functional mode only.
- A spot blocked for the touched nets could cover a touched net's own pin;
  the route would then leave a violation that names no held net, and the
  stage would stop. No trial met this.
- Why the router does not hold a new wire to corner spacing and end-of-line
  keep-out against special wiring was not traced in the router's source.
