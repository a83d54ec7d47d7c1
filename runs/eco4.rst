ECO trial 4: routing new wires with every other net held
========================================================

The ECO stage (flow/eco.tcl) now repairs with sizing and buffering as well as
threshold-voltage swaps, and routes the new and changed nets inside ``make
signoff``. Until this trial the chain ran it with ``GOKYO_ECO_ROUTE=0``,
because no form of its routing had come out clean (runs/eco2.rst,
runs/eco3.rst).

Cause
-----

The router's first pass rips up and routes again every net that lies in a
worker, whether it has guides or not, and keeps a quarter of the die's workers
in memory until that quarter ends. Cut down to a window, the die broke the
wires that cross the window's edge. Over the whole die, the routed design made
every worker heavier than in the route stage, where the nets have no wires
yet. Clearing the other nets' guides and the rip-up mode changed neither.

Every trial below ran on full run 5's 5_3_fillcell.odb with hold repair asked
for 12 ps (``GOKYO_ECO_HOLD_MARGIN=12``) to make work, with jemalloc
(runs/route_memory.rst), in build/dev/eco4, eco5 and eco6.

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - whole die, other nets' guides cleared, 8 threads
     - no violation at 20% of the first pass, but 39.3 GB there after 5 min
       37 s; stopped by a memory guard at 46.7 GB
   * - whole die, first pass stepped in rip-up mode 3, 8 threads
     - 22.5 GB at 10% after 2 min 8 s, as above; stopped at 28.6 GB
   * - window around the touched nets, rip-up mode 3
     - refused by the stage: the 16 hold buffers lie across the die, and the
       window took in six SRAMs, 74.1% of the die
   * - whole die, other nets held as special wiring, their wires destroyed
     - 16 violations, then 0 in the second pass, 10.9 GB at most; then the
       router crashed writing its access points to the database (signal 11
       in ``dbITerm::setAccessPoint``)
   * - as above, the held nets' pins marked special
     - 0 violations, then ``[ERROR DRT-0300] Preferred access point is not
       found`` in the same step
   * - as above, the held nets' pins disconnected instead
     - 27, 6, 0 violations; the held nets' wires, appended back from a
       second copy of the database, came back empty on all 128,819 nets
   * - as above, the held nets' wires detached and attached again
     - 27, 6, 0 violations; every net routed
   * - chain trial 1: flow/eco.tcl, as above, then the final stage and
       ``signoff run --only`` on its layout
     - route clean, but sign-off's routing check found 33,203 minimum-area
       violations on M2 (and 2,040 on M3, 684 on M4, 338 on M5), and lvs
       found 26 wires of the database missing from the GDS
   * - chain trial 2: every untouched net's wire copied back from the input
     - the router crashed reading the design (signal 11 in
       ``Parser::updateNetRouting``)
   * - chain trial 3: the input extracted in a session of its own
     - the same crash
   * - chain trial 4: each patch held as a square of twice the wire width
     - 12, 6, then 1 violation in every later pass; stopped
   * - chain trial 5: each patch held by its own offsets
     - 31, 6, 0 violations; the written database did not read back
       (``basic_ios::clear: iostream error``)
   * - chain trial 6: as 5, the patches left out of the held wiring
     - 31, 6, 0 violations; the written database did not read back
   * - chain trial 7: the route in a session of its own
     - 31, 6, 0 violations; the result reads back
   * - chain trial 8: as 7, the touched nets checked in the routing session
     - no violation found
   * - chain trial 9: the check in a fresh session, a second round for the
       nets it names
     - the corner-spacing violation found; second round stopped by hand
   * - chain trial 10: as 9, a pin of each freed net reconnected
     - the freed net got no guides; ``eco: nets left without wires``
   * - chain trial 11: flow/eco.tcl as committed, one round and the check
     - 31, 6, 0 violations; the check names ``net8673`` and stops the stage
       (``eco: 2 violations on the touched nets, against 1 other nets``),
       9 min 18 s

The cause of chain trial 1's misses was the stage's own extraction. It rewrites
every wire of its session in path order, and the rewritten wires lose their
patches, the small rectangles that the router adds for minimum area. Because
the held wires were read after that extraction, they went back without their
patches. The input is now extracted in a session of its own
(flow/eco_extract.tcl), and the stage reads the SPEF. The patches then reached
the held wiring, where they were taken from the database's shape call, and the
router crashed reading them. Held as plain squares, they no longer crashed it,
so the shape call was the fault. The stage now reads each patch's four offsets
from the wire's data, where they follow the patch's opcode (on
``g_slice[0].u_slice/_0136_``: -23, -9, 0, 9, as the final DEF writes them).

Chain trials 5 and 6 then routed clean, but the database that the timing
session wrote afterwards did not read back, with or without the patches. The
cause was not found. The database that the same session writes before the
route reads back, and so does every database written by a session without
timing (the probes above and chain trial 7). The route, the release of the
held nets, the fill and the write therefore run in a session of their own
(flow/eco_route.tcl), and every database that the stage writes is read back
before it goes on.

What the stage does now
-----------------------

Once the repairs are made and the touched nets' wires are removed, the stage
holds every other net: it turns each one's wire into special wiring of the
same shapes (paths with their extensions, vias and patches), detaches the wire
and disconnects the pins. The router then routes only the touched nets over
the whole die, around fixed shapes. Afterwards each held net gets its pins and
its own wire back, so its wiring is unchanged by construction. The segments
written for 2,001 nets were compared with the database's own shapes and agreed
on all of them.

Chain trial 7 ran flow/eco.tcl of commit 03bc2f9 at 4 threads (``make
FLOW_BUILD=build/dev/eco6 NUM_CORES=4 orfs-run RUN_SCRIPT=$PWD/flow/eco.tcl``
with jemalloc and the margin above):

.. code-block:: text

   eco: routed, extracted: worst setup 24.2 ps, worst hold 9.9 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: 16 cells new, removed, moved or changed, 32 nets touched
   eco: 32 nets to route again, guides cleared on 128819 others
   eco: wires of 128819 other nets held as special wiring, 32 nets to route
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route left 0 violations
   eco: pins and wires of 128819 held nets given back
   eco: 5_4_eco.odb written
   eco: after the ECO, extracted: worst setup 24.2 ps, worst hold 12.0 ps, 0 slew and 0 capacitance violations

The stage took 9 min 51 s, and its largest session held 7.6 GB.

Sign-off of the trial's layout
------------------------------

The final stage and GDS were made from chain trial 7's result (``make
FLOW_BUILD=build/dev/eco6 orfs-do-finish orfs-do-gds``), and ``signoff run``
read them from a copy of the configuration that points at that folder, with
``--only placement,routing,antenna,drc,lvs,parasitics,slack,electrical,structure,equiv``.
DRC, LVS, slack (36 of 36), electrical, parasitics, placement, structure and
equivalence passed. The routing check failed on one rule:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1291 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _0955_ and u_front/u_interp/net8673 at 147.517 74.655 um

``_0955_`` is one of the 32 touched nets and ``net8673`` a held one. The router
reported no violation, so it does not hold a new wire to the corner spacing of
special wiring. ``drt::check_drc`` on the result, in a 15 x 10 um box around
the spot, reports the same pair (``Corner Spacing, srcs: net:_0955_
net:u_front/u_interp/net8673``), as well as seven markers between untouched
nets that sign-off does not count. Chain trial 1's layout, with the patches
lost, failed this check with 33,203 minimum-area violations on M2 alone, and
LVS with 26 wires missing from the GDS. Both checks now pass apart from this
one violation.

The stage now checks the touched nets on its result (flow/eco_check.tcl): in a
fresh session it runs ``drt::check_drc`` in boxes around the touched nets'
guides, 1 um wider, counts only the markers that name a touched net, and stops
with the other nets named in a file. Run in the routing session itself, the
same check found nothing (chain trial 8), and in a fresh session it found the
violation above (chain trial 9, at the same 4 threads and so with the same
route):

.. code-block:: text

   eco: violation on a touched net: net:_0955_ net:u_front/u_interp/net8673
   eco: violation on a touched net: net:_0955_ net:u_front/u_interp/net8673
   eco: 15 boxes checked around the touched nets, 2 violations on them

A second round that frees the named neighbours and routes them again with the
touched nets was tried (chain trials 9 and 10). The incremental global route
gave the freed net no guides, because its guides had been cleared in the first
round and only its wire had changed, and reconnecting one of its pins to mark
it did not help (trial 10). The router then left it without wires, and the
round stopped (``eco: nets left without wires``). That round was taken out
again.
The stage therefore stops on such a violation rather than repairing it, and
the layout of an ECO that routes must still pass sign-off's routing check. The
freed nets' guides could be copied from the input database, which keeps the
global-route stage's guides on every net; that was not tried.

On a database with nothing to fix
---------------------------------

flow/eco.tcl of commit 7b7b9a8, run without the margin on full run 5's
5_3_fillcell.odb (which equals full run 6's), took 2 min 46 s at 4 threads:

.. code-block:: text

   eco: routed, extracted: worst setup 24.2 ps, worst hold 9.9 ps, 0 slew and 0 capacitance violations
   eco: nothing to fix, 5_4_eco.odb is a copy of 5_3_fillcell.odb

The result compared equal to its input.

Not run or not checked
----------------------

- A repair of setup, slew or capacitance with new wires. Only hold buffers
  were made.
- A layout that passes the stage's own check after a route was not made, so
  no routed ECO result has passed sign-off's routing check.
- The resizer's wires copied back from the input database on a swap. That step
  was not exercised here, since no cell was swapped; it now stops if a copied
  wire comes back shorter than its source.
- The stage times the functional mode only.
