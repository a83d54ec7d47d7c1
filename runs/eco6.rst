ECO trial 6: repeat runs of the ECO stage
=========================================

The ECO stage routes the touched nets in rounds, and what one round names (held
nets to free, spots to block) acts in every later round. Run record "ECO trial
5" compared chain trials 14 and 16, whose second rounds named 5 and 4 held nets,
and concluded that the rounds do not repeat exactly. A metal-only ECO that does
not repeat cannot be handed on, so this record finds where the two trials
parted and runs the stage twice from one input for each test case.

Every run read full run 5's ``5_3_fillcell.odb`` (the same bytes in
build/dev/eco6 and build/dev/eco7) from its own copy under build/dev/ecorep/, at
4 threads with jemalloc, as in the trials of run record "ECO trial 5". The
scripts were copied to a folder of their own before each pair of runs, so that
no edit could reach a run in progress:

.. code-block:: text

   LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2 GOKYO_ECO_SETUP_MARGIN=45 \
     make FLOW_BUILD=build/dev/ecorep/a NUM_CORES=4 orfs-run RUN_SCRIPT=$PWD/flow/eco.tcl

Cause
-----

Trials 14 and 16 did not run the same stage. Trial 14 let the router take up
to 64 passes in a round, and trial 16 capped it at 24, the cap that commit
37adfdd introduced. Round 1 ends with two shorts on M2 either way, but the held
nets in them change between the 24th and the 64th pass. Round 1 was run alone
on the stage's patched database, which was byte-equal in two runs:

.. list-table:: Round 1 alone on the patched database (setup case)
   :header-rows: 1

   * - Passes
     - Threads
     - Held nets in the two shorts
     - Run time
   * - 24
     - 4
     - ``u_front/_0340_`` against ``net17198`` at (112.35, 94.00) um, and
       ``u_front/_0347_`` against ``net17229`` at (112.21, 94.72) um
     - 3 min 27 s
   * - 24
     - 2
     - the same, with a byte-equal report and database
     - 5 min 7 s
   * - 64
     - 4
     - ``u_front/late_event_next`` against ``net17198`` at (112.35, 94.18) um,
       and ``net16237`` against ``net17229`` at (112.10, 94.54) um
     - 7 min 56 s

The 64-pass run repeats trial 14's round 1 pass by pass (violations and vias
per layer), and its two nets are the ones that run record "ECO trial 5" gives
for trial 13. Round 2 of trial 14 therefore freed two other nets than round 2
of trial 16 and routed another database, which the router's own lines show:

.. code-block:: text

   trial 14, round 2:
   [INFO DRT-0033] M1 shape region query size = 3234622.
   #stdCellPinCnt         = 74
   [INFO DRT-0157] Number of guides:     307
   trial 16, round 2:
   [INFO DRT-0033] M1 shape region query size = 3234625.
   #stdCellPinCnt         = 73
   [INFO DRT-0157] Number of guides:     299

Wherever their scripts agree, the trials at 24 passes agree too. The logs of
trials 16 and 17 are equal, apart from run times and memory, up to the point in
round 6 where the memory guard stopped trial 16, and trial 18's first two
rounds equal theirs. The cause is not in a tool. The stage has no time-out,
and its lists are Tcl dicts in insertion order, sorted before they are written.

Changes
-------

The stage took its thread count from ``NUM_CORES``, and the Makefile's ``eco``
target sets that to ``ROUTE_CORES`` (8), while every trial ran at 4. The stage
now sets 4 threads for its own session and for the extraction, route and check
sessions, whatever the make line gives. Run e3 below, with ``NUM_CORES=8`` on
the make line as the flow gives it, printed ``Using 4 thread(s)`` in all ten
sessions and gave the same database as the runs at 4.

Each round's reports are kept under their own names in the reports folder
(``5_4_eco_roundN_drc.rpt``, ``_check.rpt`` with the report of every box,
``_neighbours.txt`` and ``_spots_found.txt``). After each round the log lists
the held nets to free and the spots to block. The check now counts a violation
once where two merged boxes both report it: trial 18's round 2 gave 5
violations at 4 spots, and trial 19's round 1 gave 2 at one spot. A note at the
router's pass cap says that the cap decides which held nets a round names.

Repeat runs
-----------

Two databases were compared with ``cmp`` on ``5_4_eco.odb``. The database holds
no time stamp: ``read_db`` and ``write_db`` of ``5_3_fillcell.odb`` give back
its exact bytes. Every round's reports and the lists of freed nets and spots
were compared the same way. The SPEF written from each result differs only in
its ``*DATE`` line.

.. list-table:: Runs from one input (rounds to a clean result, freed nets, blocked spots)
   :header-rows: 1

   * - Runs
     - Scripts
     - Case
     - Result
     - Run time, peak memory
     - ``5_4_eco.odb``
   * - chain trial 18
     - 15850ef
     - setup, 45 ps
     - 4 rounds, 2 nets, 5 spots, worst setup +33.3 ps
     - 17 min 0 s, 6.5 GB
     - dd762bc2 (md5)
   * - a1, b1
     - 15850ef and round reports
     - setup, 45 ps
     - as trial 18
     - 17 min 0 s and 16 min 53 s, 6.6 GB
     - dd762bc2, equal
   * - a2, b2
     - 1cfa33d
     - setup, 45 ps
     - as trial 18
     - 16 min 43 s each, 6.6 GB
     - dd762bc2, equal
   * - e3
     - 1cfa33d, ``NUM_CORES=8``
     - setup, 45 ps
     - as trial 18
     - 16 min 46 s, 6.5 GB
     - dd762bc2
   * - chain trial 19
     - 15850ef
     - hold, 12 ps
     - 2 rounds, no net, 1 spot, worst hold +12.0 ps
     - 17 min 5 s, 7.6 GB
     - 9f87067b
   * - c2, d2
     - 1cfa33d
     - hold, 12 ps
     - as trial 19
     - 17 min 9 s each, 7.6 GB
     - 9f87067b, equal

The setup runs name ``u_front/_0340_`` and ``u_front/_0347_`` in round 1 and
block these spots (database units, 1 nm) in rounds 2 to 4:

.. code-block:: text

   eco: round 3 left violations, 2 held nets to free and 5 spots to block in round 4
   eco:   held net to free: u_front/_0340_
   eco:   held net to free: u_front/_0347_
   eco:   spot to block: M3 114858 94829 114876 94832
   eco:   spot to block: M3 116478 93016 116496 93019
   eco:   spot to block: M3 116910 95639 116928 95642
   eco:   spot to block: M3 118602 95369 118620 95371
   eco:   spot to block: M3 121590 95549 121608 95552

Because both results equal the databases of chain trials 18 and 19 byte for
byte, the sign-off runs on those two layouts in run record "ECO trial 5" hold
for them.

Not run or not checked
----------------------

- A pair of runs at another thread count. The stage is pinned at 4, and round 1
  alone gave the same database at 2 and 4 threads. The flow's 8 was never tried
  on the router.
- Inputs other than full run 5's database with the two test margins.
- Why the router moves the two shorts onto other held nets after the 24th pass,
  while their number stays at two, was not traced.
- The final stage and sign-off were not run again on these results.
