Area recovery by the resizer's power recovery on full run 8's tree
==================================================================

The global-route stage repairs setup to its target and then hold. Paths with
slack to spare keep the cells that synthesis and the earlier repairs gave
them. This trial put the resizer's own recovery between the two repairs, to
see how much area and leakage it takes back on paths above the target.

How it was run
--------------

The global-route stage of the checkout at commit ac520c7, from full run 8's
tree database (4_cts.odb), four threads, build folder build/dev/recover. A
copy of flow/grt_post.tcl kept the stage's setup target (75 ps then) and hold
margin (15 ps), and added one command after setup repair:

.. code-block:: tcl

   repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

Result
------

.. code-block:: text

   Design area 24809 um^2 54% utilization.
       final |     -0.1% |     2310 |   29.367 | u_front/u_interp/release_word[8]$_SDFFE_PP0P_/D
   [INFO RSZ-0142] 500 successive tries yielded negative slack. Ending power recovery
   [INFO RSZ-0141] Resized 2310 instances.
   Design area 24774 um^2 54% utilization.
   recover: done in 636 s, worst setup 29.4 ps, worst hold 4.6 ps

.. list-table:: Global-route stage of full run 8's tree, before and after recovery
   :header-rows: 1

   * - Figure
     - After setup repair
     - After recovery
   * - Design area, SRAMs included
     - 24,809 um2
     - 24,774 um2
   * - Worst setup slack at the slow corner
     - 64.6 ps
     - 29.4 ps
   * - Worst hold slack at the fast corner
     - 12.0 ps
     - 4.6 ps

The recovery resized 2,310 cells and took back 35 um2, 0.2% of the
standard-cell area, in 636 s. It also took the worst setup slack from 64.6 ps
to 29.4 ps, under the 75 ps that the stage repairs to, and the hold slack from
12.0 to 4.6 ps, which hold repair would then buy back with buffers. The
setup margin given to it did not hold the paths that it resized to the target.

The step was not taken. The area that release 1.2 recovers comes from fewer
hold buffers (runs/hold_census.rst) and a lighter clock tree
(runs/tree_power.rst). The stage was stopped during its hold repair, so no
routed figure exists.
