Trial 1: first full synthesis and placement
===========================================

Run on commit 5b02717 (LANES 8) with the flow as it stood before its own
commit, in a build folder of its own, four to six threads. A first synthesis
at LANES 16 on commit 75b0da2 gave the unit counts below.

Cell count and LANES
--------------------

The plan estimated about 51,000 cells at 16 lanes. Synthesis counted three
times that, so ``LANES`` takes its smallest value, 8, which is the nearest
to 50,000 that the range allows. From ``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - Unit (all instances)
     - Cells, LANES 16
     - Cells, LANES 8
     - Flops, LANES 8
   * - slice FIR with its multipliers (8)
     - 60,728
     - 60,728
     - 9,248
   * - slice LMS (8)
     - 17,969
     - 17,969
     - 3,496
   * - slice port and bus stage (8)
     - 23,072
     - 23,072
     - 3,768
   * - CDC FIFOs (2)
     - 11,454
     - 11,454
     - 1,716
   * - front end (issue, decoder, pacer, ring, interpolator, tracker)
     - 28,000
     - 27,044
     - 4,026
   * - correlator
     - 10,952
     - 6,450
     - 790
   * - top (buses, pipelines)
     - 4,297
     - 4,318
     - 1,305
   * - total
     - 161,046
     - 155,043
     - 24,349

Buffers and ties are 12,642 of the 155,043, so the netlist holds about
142,400 logic cells, under the sign-off ceiling of 150,000. The causes are
the flop count (24,349 against 13,000 planned; every ASAP7 flop of the
library in use has only an inverted output, so a flop costs two cells) and a
slice three times its budget. The slice and the front end are being
reworked for area and timing; the count is an estimate of the plan that the
trial does not confirm.

Floorplan and placement
-----------------------

.. code-block:: text

   floorplan: cells 21580.3 um2, macros 5617.9 um2, core needed 52304.3 um2 at 52%
   floorplan: die 525.312 x 105.030 um (5.002:1), core 520.992 x 100.710 um, start utilization 51.84%
   [INFO GPL-1002] Placed Cell Area            22935.7369
   check-place: info constraints/func.sdc slow worst setup slack -758.2 ps, worst hold slack 44.1 ps
   check-place: info constraints/func.sdc fast worst setup slack -154.9 ps, worst hold slack 1.4 ps

.. image:: trial1_place.png

The macro row keeps the plan's pitch of 42 um from x = 30 um, which was set
for a 369 um die. On the 525 um die the row ends at x = 340 um and the east
third holds no macro, so the pitch must follow the die width.

Timing at placement
-------------------

All failing ``core_clk`` paths start in the front end. Grouped by start and
end register (``build/ana/paths.tcl``, slow corner, placement parasitics):

.. code-block:: text

   -758.2    64 ref_data[*] -> u_front/u_pacer/current_distance[*]
   -593.1    64 ref_data[*] -> u_front/u_pacer/sample_index[*]
   -280.1     2 ref_data[*] -> u_front/u_decoder/ref_ready
   -275.8    36 u_core_reset/u_sync/stage_q[*] -> u_front/u_pacer/word_next[*]
   -175.6   446 u_core_reset/u_sync/stage_q[*] -> u_correlator/g_lane[*].u_lane/acc_im[*]
   -140.6    20 u_uplink_fifo/storage[*][*] -> u_front/u_pacer/word_next[*]
    -78.6     6 u_front/u_tracker/pending_due -> u_front/u_pacer/anchor_next[*]
    -77.9    40 u_front/u_pacer/mask_odd[*] -> u_front/u_interp/coefficient2[*]

The reference port feeds the decoder and the pacer through up to 1.2 ns of
logic after its 500 ps input delay; the port must be registered at the pin.
The synchronized reset drives wide logic cones, and the uplink FIFO's read
data reaches the pacer without a register. The slices, the correlator's
datapath and the ``fe_clk`` domain met timing. Fixes: register the reference
port with ``ref_ready`` kept exact at the port, register the popped beat,
give each unit a registered copy of the reset, and pipeline the two internal
paths.

Run time: synthesis 354 s, floorplan 231 s, placement 1,155 s.
