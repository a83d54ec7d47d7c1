Trial 2: reworked slice and spread SRAM row
===========================================

Run on commit 503259f with the macro-row fix of the next commit, four
threads, build folder of its own.

Changes since trial 1: the slice was reworked for area and timing
(12,868 to 8,722 cells a slice in a stand-alone synthesis), and the SRAM row
now spreads over the core width instead of keeping a 42 um pitch.

.. code-block:: text

   floorplan: cells 17703.2 um2, macros 5617.9 um2, core needed 44848.3 um2 at 52%
   floorplan: die 487.728 x 97.470 um (5.004:1), core 483.408 x 93.150 um, start utilization 51.79%
   macro place: pitch 56.670 um from x = 30.000 um
   [INFO GPL-1002] Placed Cell Area            18453.8686
   check-place: info constraints/func.sdc slow worst setup slack -704.1 ps, worst hold slack 25.2 ps
   check-place: info constraints/func.sdc fast worst setup slack -125.2 ps, worst hold slack -15.0 ps

.. image:: trial2_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
   * - synthesized cells (buffers and ties)
     - 155,043 (12,642)
     - 123,561 (9,916)
   * - flops
     - 24,349
     - 19,205
   * - cell area with scan flops, um2
     - 21,580
     - 17,703
   * - die, um
     - 525.312 x 105.030
     - 487.728 x 97.470
   * - core_clk WNS at SS, placed, ps
     - -758.2
     - -704.1
   * - core_clk TNS at SS, ns
     - -662.3
     - -643.6
   * - worst hold at FF, ps
     - +1.4
     - -15.0

The density is even along the strip, with each slice's logic around its
SRAM and the correlator and cleaned FIFO filling the east end. Every failing
endpoint is still in the front end (``ref_data`` into the pacer, the
synchronized reset and the uplink FIFO's read data into wide logic); the
slices, the correlator and ``fe_clk`` met timing at placement. The hold miss
at FF is before any hold repair, which the flow does after the clock tree.

The front end's port, reset and pipeline fixes were not in this run.

Run time: synthesis cached from trial 1's flow, floorplan 180 s, placement
968 s. The CI run of the same flow (eight threads, with other runs beside
it) took 2,455 s to placement.
