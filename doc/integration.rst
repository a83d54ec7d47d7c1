Integration notes
=================

``gokyo_clic`` is one flat hard block, 491.616 x 98.280 um, of which the SoC
places eight instances, one for each group of eight receive antennas. The
strip lies between the downlink block to the north and the uplink channel
block to the south. Uplink beats enter on the west edge, cleaned beats leave
on the east edge, and the reference link, status, clocks, resets and test
pins are on the north edge. Port behaviour is in the Gokyo-CLIC interface
description and the algorithm in the Gokyo-CLIC specification.

The run-specific figures below come from full run 11, built by ``make
signoff`` in a clone of commit 732992e, which holds the RTL as repaired after
release 1.2 and keeps the die of the RTL freeze. Its sign-off run gave SIGNOFF
PASS with 28 checks, and the hand-off views, the layout check and the scan
shift simulation are those of the same ``make signoff``. The clone was made at
commit 26a6289 and brought to 732992e before its ECO stage ran. Among the
inputs of the stages, the commits in between change the ECO stage's script
alone. Every run figure of these notes comes from this run. The repaired RTL
was built again from synthesis, so the cells, the clock arrivals, the chains,
the power, the port slack and the uplink and cleaned pin positions differ from
those of full run 9 (release 1.2, commit 9c808ac), and where the comparison
helps, full run 9's figure is given as well. The die is that of full run 9.
Each run figure stands in a table whose title names the run. Everything else
follows from the RTL, the constraints and the flow scripts.

Clocks
------

Drive ``core_clk`` and ``fe_clk`` from unrelated sources. The block
synchronizes everything that crosses between them, so the top needs no
relation between the two.

.. list-table:: Clocks (``constraints/func.sdc``, ``constraints/shift.sdc``)
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Registers
   * - ``core_clk``
     - 1.0 GHz (1.000 ns), 30 ps setup and 8 ps hold uncertainty
     - 100 MHz, 300 ps setup and 8 ps hold uncertainty
     - everything except the front-end ends of the two FIFOs
   * - ``fe_clk``
     - 491.52 MHz (2.0345 ns), 61.1 ps setup and 8 ps hold uncertainty
     - 100 MHz, 300 ps setup and 8 ps hold uncertainty
     - uplink input registers and FIFO storage, cleaned FIFO read side and
       output registers

The block's timing takes each input, the clock pins included, as driven by a
``BUFx2_ASAP7_75t_R`` at the pin. A weaker driver or a long wire at the top
adds latency that the tables below do not hold. The constraints limit the
clock slew inside the block to 90 ps at every corner, and sign-off holds the
register clock pins to 60 ps at TT. In full run 11 the worst of the 19,403
register clock pins has 52.6 ps at TT (``cl_data[52]``), against 42.2 ps in
full run 9.

.. list-table:: Clock arrival at the registers, ps after the edge at the clock pin (full run 11, sign-off run of commit 732992e, functional mode)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
     - Spread
     - Port registers, farthest from the mean (limit)
   * - ``core_clk``
     - SS
     - 406.8
     - 449.2
     - 481.0
     - 74.2
     - 27.1 (50)
   * - ``core_clk``
     - TT
     - 314.5
     - 347.0
     - 368.7
     - 54.2
     - 18.4 (50)
   * - ``core_clk``
     - FF
     - 261.9
     - 288.8
     - 306.9
     - 45.0
     - 15.1 (50)
   * - ``fe_clk``
     - SS
     - 284.1
     - 310.1
     - 375.2
     - 91.0
     - 21.0 (101.7)
   * - ``fe_clk``
     - TT
     - 221.7
     - 242.0
     - 284.4
     - 62.7
     - 14.6 (101.7)
   * - ``fe_clk``
     - FF
     - 185.7
     - 202.9
     - 232.8
     - 47.1
     - 10.7 (101.7)

Each arrival lies midway between the early and the late latency, and the means
are taken over every register of the clock, the SRAMs left out. The shift mode
has the same trees and the same arrivals. In full run 11 the register that
sets the last column on ``core_clk`` is
``g_slice[4].u_slice/u_fir/window_stored[124]``, the last flop of chain 6, at
SS and TT, and ``u_front/u_control/st_clearing`` at FF. On ``fe_clk`` it is
``cl_data[16]`` at every corner. The uplink and cleaned port registers lie
within 9.5 ps of their group's mean (``make check-port-balance``). The
``core_clk`` arrivals at SS spread over 74.2 ps against 64.9 ps in full
run 9, and the port register farthest from the mean there moved from 29.1 to
27.1 ps. The ``fe_clk`` arrivals at SS spread over 91.0 ps against 30.7 ps,
because the three flops of the front-end reset synchronizer get their clock
at 375.2 ps, 40 ps after the latest other ``fe_clk`` register.

**What the top balances against.** The port budgets count from the mean
arrival in this table (see Port budgets). Balance the top's tree so that the
registers that face the block get their clock as late as the block's mean
register does, that is, treat each clock pin of the block as a sink whose
insertion delay is the mean. A top register that launches into the block and
is clocked later than the mean takes the difference out of the input budget,
and one clocked earlier takes it out of the hold margin. For a top register
that captures from the block it is the other way round. The mean changes with
the corner, so balance at one corner and check the others against the table.
The two clocks need no balance against each other.

Resets
------

Each domain has an active-low reset, ``core_rst_n`` and ``fe_rst_n``,
asynchronous to both clocks. Each enters its domain through a three-flop
synchronizer, so both assertion and release need the clocks to run.

.. list-table:: Resets (Gokyo-CLIC specification, Resets)
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 32 ns with both clocks running
     - core registers to their reset values, both FIFOs emptied,
       ``st_cfg_lost`` set, then the buffer clear
   * - ``fe_rst_n``
     - 32 ns with both clocks running
     - front-end registers to their reset values, both FIFOs emptied, and a
       loss of uplink timing in the core (block disabled, ``st_timing_lost``
       set, ``CTRL.ENABLE`` cleared, the other registers kept)

The 32 ns cover the longest chain that a reset must clear, 16.2 ns from
``fe_rst_n`` through its own synchronizer into the core side of each FIFO
and back into the front-end side of the other, with margin for the phase
between the clocks. The testbench applies each reset at this length.

You can release the resets in any order. Each FIFO side stays in reset until
both domains are out, the block drops uplink beats until the first tag 0
after that, and an enable waits for both domains and for the buffer clear.
``ref_ready`` is low during reset. After either reset the block is disabled,
and ``ref_ready`` stays low while ``st_clearing`` is high. After
``core_rst_n`` that lasts about 270 core cycles from the release (the
synchronizer, then a clear of 256 words and 12 pipeline cycles).
``ref_ready`` then goes high, and the block decodes packets and discards
samples until it is enabled.

In ``test_mode`` each domain's reset comes straight from its port. The peer
synchronizers inside the FIFOs keep their three flops. See Test for the
timing of the resets in shift.

Bringing the block up
---------------------

1. After a reset of both domains ``st_cfg_lost`` and ``st_timing_lost`` are
   set. Clear them with a ``CLEAR`` write (bit 0) so that a later rise of
   ``st_timing_lost`` means a real loss.
2. Send register writes for ``LEAD``, ``MU_SHIFT``, ``TRK_SHIFT``,
   ``MU_INIT`` as needed, then ``D_NOM``. An enable is ignored unless
   ``D_NOM`` was written since the last reset or loss of timing.
3. Send a ``CTRL`` write with ``ENABLE`` = 1, ``SEARCH`` = 1 and the antenna
   for the search in ``ANT_SEL``. The enable takes effect at the next uplink
   beat with tag 0, and ``st_enabled`` and ``st_search`` then rise.
4. Send block headers and samples as the neighbor's downlink provides them,
   in index order, each reference symbol as one block, so that the blocks of
   the search have one length (the least length is given in the Gokyo-CLIC
   specification, Search). Queue the words ahead of ``ref_ready``. The block
   takes each sample in the round in which it is needed.
5. After ceil(1024 / ``LANES``) blocks (128 at the built ``LANES`` of 8) the
   search ends, ``st_track`` rises and cancellation starts.

Watch ``st_timing_lost``. When it rises the uplink timing was lost (a
front-end reset, a FIFO overflow, or a beat out of tag order). The block has
then disabled itself, and you must write a fresh ``D_NOM`` and enable again.

Pins
----

Pins are placed by ``flow/pins.tcl``, which gives each interface its own
stretch of edge, and ``PLACE_PINS_ARGS`` keeps them off the south edge.
Within its stretch the pin placer puts each pin near the cells that it
connects, so a new netlist can move the pins along their edge. The tables
below are read from full run 11's hand-off LEF. Its north pins span the same
stretches as in full run 9, and its supply shapes are those of full run 9.
The uplink pins moved up the west edge and the cleaned pins down the east
edge, from y = 45.036 to 71.052 and 36.876 to 68.268 um in full run 9. The
seven obstructions (M1 to M7) begin 0.103 um above the die's lower edge
(0.031 um in full run 9). Coordinates count from the die's lower left corner.
Each signal pin is a 0.024 by 0.084 um shape on the die edge, its long side
across the edge, and neighbouring pins stand at least 0.096 um apart. The
hand-off LEF gives every pin's shape.

.. list-table:: Signal pins (full run 11, hand-off LEF of commit 732992e)
   :header-rows: 1

   * - Interface
     - Ports
     - Count
     - Edge
     - Layer
     - Pin centres along the edge (um)
   * - Uplink in
     - ``ul_valid``, ``ul_data[63:0]``, ``ul_ant[2:0]``
     - 68
     - west
     - M4
     - y = 46.764 to 76.812
   * - Cleaned out
     - ``cl_valid``, ``cl_data[63:0]``, ``cl_ant[2:0]``
     - 68
     - east
     - M4
     - y = 28.332 to 66.060
   * - Reference and status
     - ``ref_valid``, ``ref_data[31:0]``, ``ref_ready``, ``st_*``
     - 58
     - north
     - M5
     - x = 117.420 to 122.892
   * - Resets
     - ``fe_rst_n``, ``core_rst_n``
     - 2
     - north
     - M5
     - x = 226.188, 226.284
   * - Clocks
     - ``fe_clk``, ``core_clk``
     - 2
     - north
     - M5
     - x = 265.356, 265.452
   * - Scan out and test mode
     - ``scan_out[7:1]``, ``test_mode``, ``scan_out[0]``
     - 9
     - north
     - M5
     - x = 295.020 to 295.788
   * - Scan in and scan enable
     - ``scan_in[7:0]``, ``scan_en``
     - 9
     - north
     - M5
     - x = 466.188 to 466.956

Note that the two clock pins, and likewise the two resets, are neighbours.
Route the two clocks apart as soon as they leave the pins.

The supplies are ``VDD`` and ``VSS``. The power grid (``flow/pdn.tcl``) puts
the block's supply pins on M9, and the hand-off LEF adds the M8 straps as
pins as well.

.. list-table:: Supply pins (full run 11, hand-off LEF of commit 732992e, as in full run 3)
   :header-rows: 1

   * - Layer
     - Shapes per rail
     - Size (um)
     - Position (um)
   * - M9
     - 23 vertical straps
     - 1.6 wide, y = 2.151 to 96.129
     - ``VSS`` at x = 4.36 + 21.6 k, ``VDD`` at x = 7.96 + 21.6 k
       (left edges, k = 0 to 22)
   * - M8 (LEF only)
     - 5 horizontal straps
     - 1.6 wide, x = 3.888 to 481.160 (``VSS``), 4.912 to 484.760 (``VDD``)
     - ``VSS`` at y = 4.36 + 21.6 k, ``VDD`` at y = 7.96 + 21.6 k
       (lower edges, k = 0 to 4)

Routing over the strip
----------------------

The block routes its signals on M2 to M7 (``flow/config.mk``), with M1 for
the cells' pins. Its grid uses M1 and M2 rails, M5, M6 and M7 straps, and
M8 and M9 straps that carry nothing but power. The LEF abstract that ``make
handoff`` writes blocks M1 to M7 over the whole footprint and leaves M8 and
M9 open apart from the supply pins.

.. list-table:: Layers over the strip (full run 11, sign-off run of commit 732992e, and its hand-off LEF)
   :header-rows: 1

   * - Layer
     - In the block
     - Signal wire (um)
     - LEF abstract
     - For the neighbours
   * - M1
     - rails, cell pins
     - 0
     - blocked
     - nothing
   * - M2
     - signals, rails
     - 188,415
     - blocked
     - nothing
   * - M3
     - signals
     - 228,784
     - blocked
     - nothing
   * - M4
     - signals, SRAM pins
     - 133,894
     - blocked
     - nothing
   * - M5
     - signals, straps
     - 16,304
     - blocked
     - nothing
   * - M6
     - signals, straps
     - 43,005
     - blocked
     - nothing
   * - M7
     - straps, a few signals
     - 165
     - blocked
     - nothing
   * - M8
     - supply straps
     - 0
     - open, supply pins
     - the top's supply grid only
   * - M9
     - supply straps and pins
     - 0
     - open, supply pins
     - the top's supply grid only

The specification keeps M8 and M9 for power, so no signal of the north or
south neighbour may cross the strip. Signals between the downlink block and
the uplink channel block must go round the ends of the strip. A top supply
grid over the strip must land on the block's straps net for net. The south
edge has no pins. The north neighbour must leave the top room to reach the
80 north pins from outside the block.

Port budgets
------------

Each budget is the delay that the SDC gives the outside of the block, the
top's wire and logic included. The block takes the rest of the period.

.. list-table:: Port budgets (``constraints/func.sdc``, ``constraints/shift.sdc``)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - Uplink in
     - ``ul_*``
     - ``fe_clk``
     - input delay 0 to 0.81 ns
     - the same
   * - Cleaned out
     - ``cl_*``
     - ``fe_clk``
     - output delay 0 to 0.92 ns
     - the same
   * - Reference in
     - ``ref_valid``, ``ref_data``
     - ``core_clk``
     - input delay 0 to 0.50 ns
     - the same
   * - Reference ready out
     - ``ref_ready``
     - ``core_clk``
     - output delay 0 to 0.50 ns
     - the same
   * - Status out
     - ``st_*``
     - ``core_clk``
     - output delay 0 to 0.50 ns
     - the same
   * - Scan
     - ``scan_in``, ``scan_out``
     - ``fe_clk`` for chain 0, ``core_clk`` for chains 1 to 7
     - input and output delay 0 to 0.50 ns
     - input and output delay 0 to 2.0 ns
   * - Resets
     - ``core_rst_n``, ``fe_rst_n``
     - asynchronous (in shift, the clock of the reset's domain)
     - at most 1.0 ns of data delay from the port, no hold check
     - input delay 0 to 0.1 ns
   * - Test controls
     - ``test_mode``, ``scan_en``
     - static
     - held at 0
     - held at 1

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs
with a 5 fF load.

The budgets count from the clock as it arrives at the block's registers, not
from the clock pin. The SDC sources ``/opt/signoff/sdc.tcl``, the sign-off
command's SDC procedures, whose ``at_mean_arrival`` picks the register whose
clock arrival lies nearest the mean over every register of that clock (the
SRAMs left out) and names it as ``-reference_pin`` of each input and output
delay. Count each edge at that register, that is, the edge at the clock pin
plus the mean of the clock table. An input budget of 0.81 ns then means that
the data must reach the pin at most 0.81 ns after an edge and must not change
before the next one. An output budget of 0.92 ns means that the block's data
is valid 0.92 ns before the next edge and holds until that edge. Sign-off
holds the port registers within 5% of the period of that mean (50 ps on
``core_clk``, 101.7 ps on ``fe_clk``). The reference register differs by
corner, and a change to the clock tree moves the mean, so the budgets follow
the layout. The hand-off constraints (see Hand-off views) write each budget
out against the clock pin, with the reference register's arrival added.

.. list-table:: Worst port slack, ps (full run 11, sign-off run of commit 732992e)
   :header-rows: 1

   * - Interface
     - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Uplink in
     - functional
     - 892.5
     - 97.5
     - 1,021.9
     - 30.3
   * - Cleaned out
     - functional
     - 854.1
     - 91.6
     - 953.0
     - 41.1
   * - Reference in
     - functional
     - 63.3
     - 75.2
     - 259.1
     - 25.0
   * - Reference ready out
     - functional
     - 281.5
     - 143.6
     - 377.4
     - 71.7
   * - Status out
     - functional
     - 280.1
     - 113.0
     - 372.6
     - 60.4
   * - Scan in
     - functional
     - 135.3
     - 70.7
     - 229.4
     - 20.0
   * - Scan out
     - functional
     - 96.8
     - 140.8
     - 270.0
     - 64.3
   * - Resets
     - functional
     - 287.4
     - not checked
     - 580.2
     - not checked
   * - Scan in
     - shift
     - 7,365.3
     - 70.7
     - 7,459.4
     - 20.0
   * - Scan out
     - shift
     - 7,269.9
     - 140.8
     - 7,465.7
     - 64.3
   * - Resets
     - shift
     - 150.2
     - 54.6
     - 427.5
     - 12.6

The slack is read from the sign-off timing reports, one worst path for each
endpoint. For outputs it is the worst at the group's ports. For inputs it is
the worst over the endpoints whose worst path starts at one of the group's
ports, so a port path that lies behind a worse path from inside the block is
not counted. In full run 11 every port group meets its budget in both modes
at both corners. The reference inputs have the least setup margin of the
functional mode, 63.3 ps at SS (31.6 ps in full run 9), so the top must keep
within their budget.

Power and IR drop
-----------------

.. list-table:: Power on the workload at TT, functional mode, each SRAM counted once (full run 11, sign-off run of commit 732992e, power table of the hand-off)
   :header-rows: 1

   * - Part
     - mW
   * - clock network
     - 11.90
   * - registers
     - 16.26
   * - other logic
     - 21.32
   * - the eight SRAMs, at the specification's 3 mW each
     - 24.00
   * - total
     - 73.49
   * - leakage, within the total
     - 1.13
   * - the eight SRAMs at the pin power of their view, in place of the 3 mW
     - 22.72 (total 72.21)
   * - given to the IR-drop analysis and reported as ``power_mw`` (each SRAM
       counted twice)
     - 96.21

The workload is the bench's sustained run (``test=workload``, 24.4 us at the
full load of 983 Msps), with activity from a simulation without cell delays,
so glitch power is left out. Plan the supply with the total. It takes each
SRAM at the specification's 3 mW, which lies above the 2.83 to 2.85 mW of
pin power that the SRAM's Liberty view gives on this workload.

The power that the sign-off run reports (``power_mw``) and that its IR-drop
analysis spread over the instances is larger. The sign-off limits add the
3 mW to the pin power of each SRAM's own view, so each SRAM enters the drop
analysis at 5.83 to 5.85 mW, and the block at 96.21 mW. The drop below is
therefore on the safe side. ``make handoff`` reads both figures from the
sign-off run and fails unless they add up as described here.

The specification limits static IR drop to 2.5% of the supply per rail
(``ir_drop_pct`` in ``signoff/gokyo_clic.limits.toml``). Because the drops
of the levels add, these notes take that 2.5% (17.5 mV at 0.7 V) as the
budget of the whole chip, from the bumps to any cell, and give the block the
share that it measured. The rest is left for the top grid and the package.

.. list-table:: Static IR drop at TT, 0.7 V, against a chip budget of 2.5% per rail (full run 11, sign-off run of commit 732992e)
   :header-rows: 1

   * - Rail
     - Drop in the block
     - Worst point
     - Share of the chip budget
     - Left for the levels above
   * - ``VDD``
     - 1.41% (9.9 mV)
     - slice 6's SRAM, (383.768, 23.328)
     - 57%
     - 1.09% (7.6 mV)
   * - ``VSS``
     - 1.60% (11.2 mV)
     - slice 6's SRAM, (383.768, 22.944)
     - 64%
     - 0.90% (6.3 mV)

The drop was computed with ideal supplies on all 23 M9 pin shapes of each rail
and with the power given to the IR-drop analysis (96.21 mW in full run 11).
Full run 9's analysis, at 94.66 mW, gave the same worst drop to 0.01% at the
same point, next to slice 6's SRAM. Feed all M9 straps from the top grid. A
rail fed from fewer points drops more inside the block than the table shows.

Test
----

Every flop is a scan flop. Chain 0 holds every ``fe_clk`` flop and chains 1 to
7 the ``core_clk`` flops, so no chain crosses between clocks and none needs a
lockup latch. The chains are stitched twice. Ahead of the clock tree,
``flow/scan_stitch.tcl`` links the flops by location and gives each scan port
a buffer. Once the tree is built, ``flow/scan_order.tcl`` links them again in
the tree's order, leaf buffer by leaf buffer, each leaf's flops along a short
path, and cuts the ``core_clk`` order into seven chains of equal length. Two
flops on one leaf take their clock from the same buffer, so a link between
them seldom needs a hold buffer. The stages of each synchronizer sit together
in stage order, so no chain ends on a synchronizer stage other than the last.
There is no capture mode, so only shifting is timed.

To shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at
100 MHz. No mode times a change of ``test_mode`` or ``scan_en``, so change them
while the clocks are stopped. Change ``scan_in`` between the rising edge of
the chain's clock and 2 ns after it, and strobe ``scan_out`` in the last 2 ns
before the next rising edge, both counted at the mean arrival as in Port
budgets. The scan shift simulation holds both resets high. A tester that
moves a reset in shift must do so within 0.1 ns after the edge of that
reset's clock, because each reset also reaches the first stage of a
synchronizer on the other clock within the 1 ns crossing bound. Full run 11
meets this with 150.2 ps to spare at SS (see the slack table), against 66.1 ps
in full run 9. After shifting, the registers hold arbitrary values, so reset
both domains before functional use. In the functional mode ``scan_out``
follows the last flop of each chain and toggles with the logic.

The scan flops have only an inverted output, so a chain inverts its data once
per flop. A chain of odd length delivers the pattern inverted.

.. list-table:: Scan chains (full run 11, sign-off run of commit 732992e, the layout check's scan chain lines)
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops
     - Output
   * - 0
     - ``fe_clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 730
     - as shifted in
   * - 1
     - ``core_clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 2,668
     - as shifted in
   * - 2
     - ``core_clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - 2,667
     - inverted
   * - 3
     - ``core_clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - 2,668
     - as shifted in
   * - 4
     - ``core_clk``
     - ``scan_in[4]``, ``scan_out[4]``
     - 2,667
     - inverted
   * - 5
     - ``core_clk``
     - ``scan_in[5]``, ``scan_out[5]``
     - 2,668
     - as shifted in
   * - 6
     - ``core_clk``
     - ``scan_in[6]``, ``scan_out[6]``
     - 2,667
     - inverted
   * - 7
     - ``core_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 2,668
     - as shifted in
   * - all
     -
     -
     - 19,403
     -

A full load takes as many shift cycles as the longest chain on each clock.
The scan shift simulation of full run 11's final netlist shifts all chains at
100 MHz and passes, with the polarity of the table on every chain.

Hand-off views
--------------

``make handoff`` writes the views from the final database that a sign-off run
read, and refuses a database, GDS or constraints file that the run did not
read. ``make signoff`` runs it right after the sign-off run. The figures of
this section come from its run in full run 11's ``make signoff``, with the
scripts of commit 732992e, as the run record Hand-off views describes in its
section on full run 11.

.. list-table:: Hand-off views (full run 11, hand-off of commit 732992e)
   :header-rows: 1

   * - File
     - Contents
   * - ``gokyo_clic.gds``
     - the GDS that the sign-off run read
   * - ``gokyo_clic.lef``
     - abstract with the signal pins, supply pins on M8 and M9, and
       obstructions on M1 to M7
   * - ``gokyo_clic.v``
     - netlist without fill, decap and tap cells
   * - ``gokyo_clic_physical.v``
     - netlist with every cell and its supply connections
   * - ``gokyo_clic_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - functional-mode timing models for late (setup) analysis, derates in
   * - ``gokyo_clic_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - the same models with the early clock-to-output, for early (hold)
       analysis
   * - ``gokyo_clic_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the sign-off run's parasitics (equal, since the kit has one set of
       extraction rules)
   * - ``gokyo_clic_func_SS.sdc`` to ``gokyo_clic_shift_FF.sdc``
     - stand-alone constraints of each mode at each corner

**Timing models.** Each model gives the block's functional timing at one
corner as its pins see it: a setup and a hold constraint for every input
against its clock, a clock-to-output table for every output over its load,
and the latency of the two clock trees. ``write_timing_model`` leaves out the
derates of the block's constraints, so the target moves every arc onto the
block's own flat timing. It times the flat block and the model alike in
OpenSTA, under the hand-off constraints with the port delays and the clock
uncertainty set to 0, and adds the difference to the arc, at each load of the
table for the clock-to-output. The target fails if any arc of the result is
more than 0.5 ps optimistic against the flat block at any load.

Read the two models of a corner as a pair, the plain one for late analysis and
the ``_early`` one for early analysis (in OpenSTA, ``read_liberty -max`` and
``read_liberty -min``). They differ only in the clock-to-output. The written
model had one table for both, which lay 59 to 78 ps above the block's
earliest output change at SS, so a top that checked hold against it would
have been that much optimistic.

.. list-table:: Largest optimism of the models against the flat block, ps (full run 11, hand-off of commit 732992e)
   :header-rows: 1

   * - Arcs
     - SS
     - TT
     - FF
   * - setup, inputs
     - 40.7
     - 29.7
     - 24.6
   * - hold, inputs
     - 39.4
     - 30.2
     - 25.0
   * - clock-to-output, late
     - 32.8
     - 24.8
     - 19.8
   * - clock-to-output, early
     - 78.3
     - 56.4
     - 44.0
   * - after correction, any arc at any load
     - 0.08
     - 0.09
     - 0.09

The first four rows are the written models at the constraints' 5 fF, the
worst arc of any port group. Their reset arcs are left out. Those were 438 ps
short at SS because the block bounds the resets by ``set_max_delay
-ignore_clock_latency`` while the written arc counts the clock latency.

What you must do on top of the models:

- Apply your own clock uncertainty, for setup and hold. The arcs carry none.
- Drive every input of the block, the clock pins included, much as a
  ``BUFx2_ASAP7_75t_R`` at the pin would. The setup and hold constraints are
  single values, measured at that driver's slew, and do not follow another.
- Bound the resets as the block's constraints do, with ``set_max_delay 1000
  -ignore_clock_latency`` to ``core_rst_n`` and ``fe_rst_n`` and no hold
  check. Their setup arcs hold the data delay and the setup time against that
  bound, so a clocked check against them is pessimistic by the clock latency
  (about 450 ps at SS).

What you must not do:

- Derate the block's arcs, because the derates are in them. If your
  constraints set global derates, give each block instance a derate of 1.0,
  early and late, for ``-cell_delay`` and ``-cell_check``
  (``set_timing_derate`` on the instances), which OpenSTA takes before the
  global one.
- Add the models' clock tree latency (``min_clock_tree_path``,
  ``max_clock_tree_path``) to your clocks. It is already in every arc, and
  OpenSTA leaves it out of the paths. It is given for balancing your tree, and
  it was written without the derates.
- Use the models in the shift mode. They hold the functional mode alone. Time
  shift with the netlist, the SPEF and ``gokyo_clic_shift_CORNER.sdc``.

**Stand-alone constraints.** ``scripts/handoff_sdc.tcl`` writes the
constraints of each mode and corner from ``constraints/func.sdc`` and
``constraints/shift.sdc``. They hold the clocks, uncertainty, case analysis,
drivers and loads, derates, exceptions and port budgets of the block's own
constraints, with the clocks propagated, and read no other file. Each port
delay counts from the edge at the block's clock pin. It is the budget of Port
budgets moved by the clock arrival at the register that ``at_mean_arrival``
picks as nearest the mean, the late arrival for ``-max`` and the early one for
``-min``: added for an input and subtracted for an output. That arrival
changes with the corner, so every corner has a file of its own.

.. list-table:: Reference registers of the port budgets, ps after the edge at the clock pin (full run 11, hand-off of commit 732992e, both modes)
   :header-rows: 1

   * - Clock
     - Corner
     - Register
     - Late
     - Early
   * - ``fe_clk``
     - SS
     - ``u_uplink_fifo/storage[4][20]$_SDFFCE_PN0P_``
     - 332.915
     - 287.345
   * - ``core_clk``
     - SS
     - ``u_front/u_ring/g_word[0].word_odd[6]$_DFF_P_``
     - 481.553
     - 416.812
   * - ``fe_clk``
     - TT
     - ``u_uplink_fifo/storage[6][4]$_SDFFCE_PN0P_``
     - 259.425
     - 224.668
   * - ``core_clk``
     - TT
     - ``g_slice[4].u_slice/u_lms/taps[49]$_DFF_P_``
     - 372.110
     - 321.856
   * - ``fe_clk``
     - FF
     - ``u_uplink_fifo/storage[6][61]$_SDFFCE_PN0P_``
     - 217.303
     - 188.575
   * - ``core_clk``
     - FF
     - ``g_slice[0].u_slice/ref_out[31]$_DFF_P_``
     - 309.234
     - 268.391

Read with the hand-off netlist, the SPEF and the libraries of the same corner
and no other file, these constraints give every port path of the sign-off run
its sign-off slack within 0.01 ps, in both modes at every corner, and every
port the slack that ``constraints/MODE.sdc`` gives it. The worst port slack
of each group is in Port budgets.

Read these caveats before you use the views:

- The LEF carries no antenna values, and it has not yet been read by a
  router or placed in a top floorplan. The GDS labels the supplies on M9 only.
- The kit's SRAM has no layout, so its eight cells in the GDS are empty.
  Sign-off DRC and LVS took it as its LEF pins.

Estimates
---------

These figures rest on models that are not sign-off quality:

- Every path through an SRAM, because the macro has only a typical view. It
  is timed at every corner with a 10% derate. The port paths do not pass
  through it.
- Power and static IR drop, because the SRAM view has only pin power. The
  power table takes each SRAM at the specification's 3 mW, and the drop
  analysis adds the 3 mW to the pin power (see Power and IR drop).
- Glitch power, which the zero-delay workload simulation leaves out.
- The static drop, which assumes ideal supplies at the M9 pin shapes.
- The timing models' setup and hold constraints, which hold for an input
  driven like the block's constraints drive it and do not follow the slew.
