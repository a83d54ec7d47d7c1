Trial 3: registered reference port and reset copies
===================================================

Run on commit 72292f4, seven threads, build folder of its own.

Changes since trial 2: the reference port and the popped uplink beat are
registered before any logic, each unit, slice and the correlator has its own
registered reset, and two front-end paths are pipelined (commit 72292f4).

.. code-block:: text

   floorplan: cells 18113.6 um2, macros 5617.9 um2, core needed 45637.5 um2 at 52%
   floorplan: die 491.616 x 98.280 um (5.002:1), core 487.296 x 93.960 um, start utilization 51.83%
   [INFO GPL-1002] Placed Cell Area            18744.3196
   check-place: info constraints/func.sdc slow worst setup slack -7.4 ps, worst hold slack 19.6 ps
   check-place: info constraints/func.sdc fast worst setup slack 310.5 ps, worst hold slack -15.8 ps
   tns max -12.3
   wns max -7.4
     -7.4     2 u_front/u_interp/phase[*] -> u_front/u_interp/g_chain[*].u_mac/row_sum[*]

.. image:: trial3_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 2
     - Trial 3
   * - synthesized cells (buffers and ties)
     - 123,561 (9,916)
     - 126,227 (10,408)
   * - flops
     - 19,205
     - 19,809
   * - cell area with scan flops, um2
     - 17,703
     - 18,114
   * - die, um
     - 487.728 x 97.470
     - 491.616 x 98.280
   * - core_clk WNS at SS, placed, ps
     - -704.1
     - -7.4
   * - core_clk TNS at SS, ns
     - -643.6
     - -0.012
   * - worst hold at FF before hold repair, ps
     - -15.0
     - -15.8

The placed ``func`` timing at SS is now within the trial target of 5% of
the period (-7.4 ps against -50 ps on ``core_clk``; ``fe_clk`` has no
failing endpoint). The two remaining endpoints are in the interpolator's
multiply-add rows. The port, reset and FIFO paths of trials 1 and 2 are
gone. The front end's look-ahead registers cost about 2,700 cells. Hold is
not repaired before the clock tree, so the FF figure is the unrepaired one.
The ``shift`` mode's check of this run was not read before this record was
written.

Run time: synthesis 258 s, floorplan 163 s, placement 919 s.
