ECO trial 2: the router's blowup, and full run 3's setup closed by Vt swaps
===========================================================================

flow/eco.tcl on a copy of full run 3's routed database (5_3_fillcell.odb, the
same file as 5_route.odb) in a build folder of its own, four threads, with the
flow's settings (``make FLOW_BUILD=<folder> NUM_CORES=4 orfs-run
RUN_SCRIPT=$PWD/flow/eco.tcl``). Each detailed route was watched and stopped
once it passed 14 GB, or 10,000 violations in its first pass, because the
machine was shared with a full layout run.

Cause of the blowup
-------------------

The routed database keeps the guides that the global-route stage wrote for
every net (1,210,826 guides on 134,508 nets). The detailed router routes every
net that has guides from scratch. In the first trial it therefore assigned
tracks for the whole die again and routed every net over its own wires, which
gave 1.34 million violations and 42 GB in its first pass. The incremental
global route of a fresh session leaves those guides as they are: with one
resized buffer, its guide counts by layer equal the route stage's exactly (M1
354,842, M2 372,910, M3 197,240). The touched nets' wires were destroyed as
intended, and the fill had been removed.

The cause was reproduced on one change: ``hold13787`` from BUFx2 to BUFx4,
its two nets unrouted. With the guides of all nets kept, track assignment
handled as many wire pieces as the route stage (557,240 vertical and 393,477
horizontal). With the guides cleared on the 134,508 untouched nets, it handled
6 and 5.

.. code-block:: text

   probe A, guides of all nets kept:
   [INFO DRT-0184] Done with 557240 vertical wires in 18 frboxes and 393477 horizontal wires in 4 frboxes.
   probe B, guides cleared on the untouched nets:
   [INFO DRT-0184] Done with 6 vertical wires in 18 frboxes and 5 horizontal wires in 4 frboxes.

A second limit stands behind the first. The router's first pass visits every
gcell of the die, whatever it has to route, and holds a batch of about a quarter
of the die in memory: probe B grew at the same rate as probe A, and hand
stepping with rip-up mode 3 did too. Cutting the gcell grid alone to a window
made it worse, which fits the last gcell on each axis reaching to the die's
edge.
Cutting the die to the same window held the pass to 3.4 GB and 90 s (probe D2).
That pass, however, rips up and routes again every net in the window, and
beside slice 6's SRAM it broke the wires that cross the window's edge.

.. list-table::
   :header-rows: 1

   * - Run (all on full run 3 unless named)
     - Track assignment, pieces
     - First routing pass
   * - first trial, on full run 2, 310 nets
     - 550,487 and 390,801
     - 1,338,707 violations at 30%, 42 GB
   * - route stage, from scratch, 12 threads
     - 557,240 and 393,477
     - 6,831 at 30%, 37,184 at the end; 14.8 GB at 10%
   * - A: one buffer, guides of all nets kept
     - 557,240 and 393,477
     - 14.2 GB after 4 min 45 s, before the first 10%; stopped
   * - B: as A, guides cleared on untouched nets
     - 6 and 5
     - 9.8 GB after 3 min, as A; stopped
   * - C: as B, router stepped with rip-up mode 3
     - 6 and 5
     - 14.3 GB after 2 min 25 s; stopped
   * - D: as B, gcell grid cut to a 22 x 20 um window
     - 6 and 5
     - 20.4 GB within 10 s; stopped
   * - D2: as D, die cut to the window as well
     - 6 and 5
     - 25 violations, 90 s, peak 3.4 GB; 24 after passes 1 to 3 (metal
       spacing, 10 on M1 and 14 on M2); stopped in pass 4
   * - ECO with sizing and buffering, 6 nets over 245 x 57 um
     - not reached
     - window of 29.2% of the die, refused by the script
   * - ECO, 4 nets of slice 6's port, window 2.0% of the die
     - 36 and 25
     - 20,613 at 30%, markers along the window's top edge (y = 29.65 um)
       on slice 5's multiplier nets; stopped
   * - ECO, window widened over slice 6's SRAM (4.5%), rip-up mode 3
     - 36 and 25
     - 37,466 at 30%; stopped

What the stage does now
-----------------------

It times the routed database on its own extraction with the functional
constraints at the slow and fast corners. With no miss it copies its input
unchanged and says so. Otherwise it repairs setup by threshold voltage first,
which keeps every cell's outline and pins, so no wire needs routing, and copies
back the wires that the resizer drops on the swapped cells' nets. Only where
setup is still missed, or hold, slew or capacitance is, does it size and buffer.
Those repairs need new wires, and that path clears the guides of the untouched
nets, cuts the die and gcell grid to a window, and steps the router by hand. It
stops with an error when the first pass leaves more than 1,000 violations in
the window, or when any violation is left at the end.

The clock-driver upsizing against a typical-corner proxy, and the four delay
buffers ahead of each reset synchronizer's first stage, were taken out. Full
run 3 has no clock slew miss, and its shift-mode reset crossing misses setup at
that same first stage, where more delay would make it worse.

On full run 3
-------------

These figures come from the script as committed, except that its
``detailed_route`` line was replaced by an error, since no detailed route was
to be started any more. The run did not reach that line.

.. code-block:: text

   eco: routed, extracted: worst setup -46.8 ps, worst hold 5.9 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
   eco: 7 cells new, removed, moved or changed, 0 nets touched
   eco: wires of 24 untouched nets copied back from 5_3_fillcell.odb
   eco: no net changed, nothing to route
   eco: after the ECO, extracted: worst setup 5.6 ps, worst hold 5.9 ps, 0 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - Functional mode, ECO's own extraction
     - Routed (full run 3)
     - After the ECO
   * - worst setup, slow corner
     - -46.8 ps (sign-off: -46.8 ps)
     - +5.6 ps
   * - worst hold, fast corner
     - +5.9 ps (sign-off: +6.0 ps)
     - +5.9 ps
   * - slew and capacitance violations
     - 0 and 0
     - 0 and 0
   * - cells changed
     -
     - 7, RVT to LVT in place: four OA211x2 and one BUFx5 in the pacer, an
       AND3x1 in the interpolator, a BUFx3 in slice 6's port

The resizer removes the wires of every net on a cell that it swaps, even
between flavors of one layout: the first result of this stage had 24 nets
without wires, on exactly the 7 swapped cells, and read +5.9 ps because those
nets had no parasitics. The stage now copies those wires back from its input
database (opcode for opcode, checked on one net) and stops if any net is left
without wires. A swap through odb alone, before or after extraction, keeps the
wires, so the loss comes from the resizer's own handling of a routed net.

Against its input, the result has the same via count on every net, the same
fill (164,680 cells) and guides, the 7 new masters, and one net renamed with
the suffix ``_net``, as the final stage renames it. The extraction stored the
wires in order. The stage took about 8 minutes. Run again on its own result,
it printed ``eco: nothing to fix, 5_4_eco.odb is a copy of 5_3_fillcell.odb``,
and the two files compared equal.

Not run or not checked
----------------------

- Sign-off of the ECO'd layout, the final stage on it, and the shift mode. The
  ECO times the functional mode only, so the shift-mode reset crossing
  (-117.3 ps) and the core_clk port skew (61.8 ps) stand.
- The routing path as it stands in the script: hand stepped, with a first pass
  in rip-up mode 1 and guessed costs, was never run. It has not given a clean
  route in any form, and the 24 violations left in probe D2 were not located.
- Holding the untouched nets as special nets, so that the router cannot rip
  them up inside the window, was not tried.
- The clock repeater step did nothing on full run 3 and was not exercised.
