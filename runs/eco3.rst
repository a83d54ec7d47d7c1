ECO trial 3: the swap-only stage in the chain, and a whole-die route of new wires
==================================================================================

The ECO stage (flow/eco.tcl) now runs between routing and the final stage of
``make signoff``. In the chain it sets ``GOKYO_ECO_ROUTE=0``: it repairs setup
by threshold-voltage swaps alone, which keep every wire, and names each miss
that only a repair with new wires could fix. Its result is copied to
5_route.odb, which the final stage reads.

The stage was run three times before full run 5, each on a copy of a routed
database in a build folder of its own, at four threads (``make
FLOW_BUILD=<folder> NUM_CORES=4 orfs-run RUN_SCRIPT=$PWD/flow/eco.tcl`` with
the variable set).

.. list-table::
   :header-rows: 1

   * - Database
     - What the stage did
     - Time
   * - full run 4, 5_3_fillcell.odb
     - ``eco: routed, extracted: worst setup 22.3 ps, worst hold 6.0 ps, 0 slew
       and 0 capacitance violations``, then ``eco: nothing to fix``; the
       result is a copy of its input
     - 2 min 40 s
   * - full run 3, 5_3_fillcell.odb
     - setup -46.8 ps at SS; 7 cells swapped from RVT to LVT in place, 0 nets
       touched, the wires of 24 nets copied back; setup +5.6 ps, hold +5.9 ps
       on its own extraction after the ECO
     - 6 min 11 s
   * - full run 5, in the chain
     - ``eco: routed, extracted: worst setup 24.2 ps, worst hold 9.9 ps``,
       then ``eco: nothing to fix``
     - 155 s

Whole-die route of new wires
----------------------------

ECO trial 2 cut the die to a window around the touched nets, because the
router's first pass holds a batch of about a quarter of the die in memory
whatever it routes, and the window's edges then broke wires. This trial kept
the whole die and cleared the guides of every untouched net, so that only the
touched nets had guides. It ran on full run 4's routed database, with hold
repair asked for 12 ps instead of 0 to make work (a copy of flow/eco.tcl with
the window cut replaced by one ``detailed_route``, not committed):

.. code-block:: text

   eco: routed, extracted: worst setup 22.3 ps, worst hold 6.0 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 34 hold buffers.
   eco: 36 cells new, removed, moved or changed, 72 nets touched
   eco: 72 nets to route again, guides cleared on 128850 others
   [INFO DRT-0184] Done with 217 vertical wires in 18 frboxes and 157 horizontal wires in 4 frboxes.
       Completing 10% with 0 violations.

Pin access took 11 min 12 s at four threads. The first routing pass had no
violation at 10%, but the process held 25.4 GB there. It was stopped at 10%,
because the sign-off run of full run 5 was starting on the same machine. Run
again alone at eight threads once full run 5 had ended, it still had no
violation at 20% of the first pass, and the process held 48.4 GB, the
machine's whole memory, so it was stopped there. Full run 5's detailed route of
the whole design peaked at 42.2 GB. The routing path therefore stays out of the
chain: its window form leaves violations at the window's edges, and its
whole-die form costs the memory and most of the time of a full detailed route.

Not run or not checked
----------------------

- The whole-die route to its end, its violation count and its slack: it ran
  out of memory before the end of its first pass.
- A repair of hold or slew with new wires inside the chain. None was needed
  on full run 5.
- The ECO times the functional mode only.
