Integration notes
=================

These notes are for the SoC team that places the eight instances of
``gokyo_clic``. Port behaviour is in the Gokyo-CLIC interface description and
the algorithm in the specification.

Clocks and resets
-----------------

Drive ``core_clk`` at 1.0 GHz and ``fe_clk`` at 491.52 MHz from unrelated
sources; the block synchronizes everything that crosses. Both clock pins sit
in the middle of the north edge. Each reset is asynchronous and active low,
and must be held for at least 32 ns with both clocks running, because both
assertion and release are synchronized. Release the resets in any order.

After a reset the block is disabled. ``ref_ready`` stays low for about 260
core cycles while the buffers are cleared, then goes high, and the block
decodes packets and discards samples until it is enabled.

Bringing the block up
---------------------

1. Send register writes for ``LEAD``, ``MU_SHIFT``, ``TRK_SHIFT``,
   ``MU_INIT`` as needed, then ``D_NOM``.
2. Send a ``CTRL`` write with ``ENABLE`` = 1, ``SEARCH`` = 1 and the antenna
   for the search in ``ANT_SEL``. The enable takes effect at the next uplink
   beat with tag 0; ``st_enabled`` and ``st_search`` then rise.
3. Send block headers and samples as the neighbor's downlink provides them,
   in index order. Queue the words ahead of ``ref_ready``; the block takes
   each sample in the round in which it is needed.
4. After ceil(1024 / ``LANES``) blocks the search ends, ``st_track`` rises and
   cancellation starts.

Watch ``st_timing_lost``. When it rises the uplink timing was lost (a
front-end reset, a FIFO overflow, or a beat out of tag order); the block has
disabled itself, and you must write a fresh ``D_NOM`` and enable again.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget inside the block
     - Edge
   * - ``ul_*``
     - ``fe_clk``
     - input delay up to 0.81 ns
     - west
   * - ``cl_*``
     - ``fe_clk``
     - output delay up to 0.92 ns
     - east
   * - ``ref_valid``, ``ref_data``
     - ``core_clk``
     - input delay up to 0.50 ns
     - north, west end
   * - ``ref_ready``, ``st_*``
     - ``core_clk``
     - output delay up to 0.50 ns
     - north, west end
   * - ``core_rst_n``, ``fe_rst_n``, ``test_mode``
     - asynchronous or static; the resets on the shift clocks in ``shift``
     - bounded at 1.0 ns; input delay up to 2 ns in ``shift``
     - north
   * - ``scan_*``
     - shift clocks, 100 MHz
     - from the scan constraints
     - north, east half

The budgets count from the mean clock arrival at the port registers. Inputs
are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF load.

Test
----

Set ``test_mode`` and ``scan_en`` to 1 for scan shift. In ``test_mode`` the
resets come straight from the ports, and the tester drives them on the shift
clock, at most 2 ns after its edge. Both clocks shift at 100 MHz. Every flop is
a scan flop, and the flow stitches the chains by location ahead of the clock
tree.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Registers
   * - 0
     - ``fe_clk``
     - 730
     - the front-end side of both FIFOs and the port registers
   * - 1 to 7
     - ``core_clk``
     - 2,629 to 2,642 each
     - seven strips of the die from west to east

The scan flops have only an inverted output, so a chain inverts its data once
per flop: chains 1 to 6 deliver the pattern inverted and chains 0 and 7 as
shifted in. The stages of each synchronizer sit together in stage order, so no
chain ends on a synchronizer stage other than the last.

Power
-----

The supplies are ``VDD`` and ``VSS`` on M9 straps. Static IR drop is signed
off within 2.5% of the supply per rail with each SRAM taken at 3 mW, and that
limit is shared with the levels above the block.
