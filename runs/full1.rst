Full run 1: scan, clock trees and global route
==============================================

Run with ``make signoff NUM_CORES=8`` on a clean clone, restarted by content key
after each fix below (commits 0e9371c to 9002826), then the clock tree and
global route stages again with the chain order that came out of it (commit
3c68a99). The stages up to placement
are those of trial 3 with the clock-slew limit added to the SDC. Detailed
routing, the final report, GDS and the sign-off run were not reached in this
session, so there is no complete sign-off report yet.

Scan and clock trees
--------------------

The chains are stitched ahead of the tree. The SRAM clock pins leave the clock
net for the tree builder and come back on their own buffers, each fed from
the tree net that gives a lead of 40 to 80 ps over its slice's registers at
the fast corner (placement estimate).

.. code-block:: text

   scan stitch: 19160 scan flops, 25 synchronizers kept whole, 8 chains
   scan stitch: chain 0: 730 flops            (fe_clk)
   scan stitch: chain 1: 2637 flops ... chain 7: 2642 flops
   cts: g_slice\[0\]...u_macro from clknet_1_0_1_core_clk (125 um away), lead 60.9 ps
   cts: g_slice\[7\]...u_macro from clknet_1_1_1_core_clk (126 um away), lead 67.8 ps
   cts: cleaned port registers on the tree, -46.7 ps from the fe_clk mean (slow -50.7, fast -42.7)
   cts: cleaned port registers behind 1 delay stages, 4.0 ps from the fe_clk mean (slow 18.2, fast -10.2)
   cts: repaired worst setup slack -81.4 ps, worst hold slack -47.5 ps
   [INFO RSZ-0032] Inserted 13803 hold buffers.

.. image:: full1_cts.png

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics, after the tree)
     - Value
   * - SRAM clock lead over the slice's registers, fast corner
     - 42.9 to 67.8 ps (slices 0 to 7: 60.9, 46.8, 42.9, 47.1, 44.4, 53.5, 50.6, 67.8)
   * - uplink port registers against the fe_clk mean, slow and fast
     - +1.6 and +3.5 ps, each register within 16.8 ps of the group
   * - cleaned port registers against the fe_clk mean, slow and fast
     - +18.2 and -10.2 ps, each register within 2.7 ps of the group
   * - core_clk latency at a register, slow corner
     - 245 ps at a clock gate, up to 454 ps at a register
   * - worst functional setup slack, slow corner
     - +21.7 ps (interpolator row sums, SRAM write data)
   * - worst setup slack in the flow's constraints
     - -81.4 ps, at a scan input (SI) in slice 0, a scan path that the functional mode does not time
   * - hold buffers after the tree
     - 13,803 (+4.2% area), worst hold -47.5 ps with the flow's 15 ps margin

Faults found and fixed
----------------------

* After the tree the port budgets count from the registers' mean arrival
  (about 440 ps), so the 1 ns bound from the reset ports and test controls
  left the reset bypass at -287 ps and 18,254 scan-enable endpoints failing in
  the flow's repair. The shift mode now times the resets as inputs of the shift
  clocks, and the flow bounds resets and test controls by two periods once the
  tree is built. Sign-off's modes hold the test controls by case analysis.
* The flow timed SI at one core period, which blocked hold repair on the chain
  links. From global route on, SI has ten periods for setup (the shift period),
  with the hold check on its own edge.
* The fe_clk balancing named a delay buffer and its net alike, which Verilog
  forbids (the scan shift simulation refused the netlist). The final report now
  renames such nets.
* Hold repair at global route reached a plateau at TNS -1,460 ps near 4,700
  buffers and kept adding buffers without gain, an iteration limit did not stop
  it, and the buffer limit ends the stage with RSZ-0060. The limit is now
  caught. Three global-route attempts ended on this, about 2.5 hours.

What limits hold on the chains
------------------------------

The tree builder puts the 156 clock gates on a tree of their own, and a gated
branch reaches its registers up to 76 ps before the ungated registers beside
them at the fast corner. Chain links from a gated register to an ungated one
need that much delay, and the worst (``u_front/u_issue/ul_bus[61]``,
``g_slice[2].u_slice/u_fir/operand_valid``) stayed short by 26 to 48 ps
through every repair.

After this run the stitching keeps the registers of each clock gate together
within a strip. On the placed design of this run that cuts the links between
clock branches from 8,173 to 233 (stitch log against a trace of the chains
stitched before). The clock tree stage was run once more with it, on this
run's placement (commit 06e073d, four threads, a build folder of its own):

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - Chains by location
     - Chains by clock branch
   * - links between clock branches
     - 8,173
     - 233
   * - endpoints failing hold (15 ps flow margin)
     - 13,794
     - 8,158
   * - hold buffers inserted
     - 13,803 (+4.2% area)
     - 10,419 (+3.1% area)
   * - worst hold slack after repair
     - -47.5 ps
     - +14.3 ps
   * - worst setup slack after repair (flow constraints)
     - -81.4 ps, one scan input
     - -96.4 ps, one scan input

Hold repair now converges at the tree, so the global-route stage should no
longer reach its buffer limit. The complete run with this chain order is the
next run.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1069098        378077           35.36%             0 /  0 /  0
   M3             1467626        399938           27.25%             0 /  0 /  0
   M4             1134063        189957           16.75%             0 /  0 /  0
   Total          6392945       1082852           16.94%             0 /  0 /  0
   [INFO RSZ-0094] Found 189 endpoints with setup violations.
   final |  0 | 84 | 32 | 2 | 5 | +0.0% | 20.320 | 0.0 | 0.0 | 0 | .../row_sum\[8\]$_DFF_P_/D
   [INFO RSZ-0046] Found 6058 endpoints with hold violations.

Global route has no overflow, and setup repair reaches +20.3 ps, the stage's
margin. With the chains stitched by location, hold repair at this stage did
not converge (see above), and the fourth attempt was stopped once the chain
order by clock branch was in.

Global route was then run on the clock tree stage with chains by clock branch
(commit 3c68a99, eight threads, the same build folder as that stage):

.. code-block:: text

   M2             1069098        383716           35.89%             0 /  0 /  0
   Total          6392945       1086679           17.00%             0 /  0 /  0
   [INFO RSZ-0094] Found 194 endpoints with setup violations.
   [INFO RSZ-0046] Found 1738 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1672 hold buffers.
   grt: repaired worst setup slack 20.3 ps, worst hold slack 14.5 ps

Setup and hold both meet the flow's margins (20 and 15 ps) on global-route
parasitics, with no overflow. That database is where the next run's detailed
routing starts.

Own checks
----------

Each was run on this run's databases where they exist, and seen to fail on
its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Run on
     - Bad input, refused
   * - reset check (Icarus, four-state)
     - the RTL: 3,432 core edges, no unknown output
     - a register reset removed
   * - scan shift (Verilator)
     - the netlist after the tree: 8 chains, traced length and polarity
     - one chain cut (on the trial netlist)
   * - floorplan and chains
     - the placed design and a stitched copy: outline, utilization, macros,
       pins, layers, 19,160 of 19,160 flops on a chain
     - an SRAM turned; a chain cut
   * - SLVT share
     - the placed design: 0%
     - 71% SLVT
   * - capacitance
     - the global-route SPEF against itself only (100% within 15%), since
       nothing is extracted yet
     - the same SPEF 25% high: 0% within 15%
   * - stage margins
     - this run's stage figures against stand-in extracted figures (no
       sign-off run yet)
     - placement raised to 200 ps above the extracted WNS
   * - clock slew
     - not run: it reads the final layout's extracted parasitics
     - not run

Not run
-------

Detailed routing, fill, GDS, the complete sign-off run and the own checks on
the final layout (scan shift, layout, clock slew, capacitance, margins). The
scan shift simulation passed on the netlist after the tree (all eight chains,
traced length and polarity). Each unmet check stands in signoff/pending.
