Hand-off views of full run 3
============================

``make handoff`` writes the block's views for chip integration from the final
database of the signed-off run. This record covers its run on full run 3's
database (the content of commit 89ffb53) with that run's sign-off in
build/signoff_run3b (verdict OPEN), and what a second reader showed for each
view.

.. code-block:: text

   make handoff HANDOFF_DIR=build/dev/handoff/out HANDOFF_SIGNOFF=build/signoff_run3b

The target refuses a database, GDS or constraints file that the sign-off run
did not read (it compares their SHA-256 with the run's report.json), and stops
with ``handoff: FAIL`` on any missing or empty input or view, or on a session
that fails or times out.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - gokyo_clic.gds
     - the GDS as signed off
     - a copy of 6_final.gds
   * - gokyo_clic.lef
     - abstract: signal pins, supply pins on M8 and M9, obstructions on M1 to M7
     - ``write_abstract_lef -bloat_occupied_layers``, then edited
   * - gokyo_clic.v
     - netlist without fill, decap and tap cells (tie cells kept)
     - ``write_verilog -remove_cells``
   * - gokyo_clic_physical.v
     - netlist with every cell and its supply connections
     - ``write_verilog -include_pwr_gnd``
   * - gokyo_clic_SS.lib, _TT.lib, _FF.lib
     - functional-mode timing models
     - ``write_timing_model``, one session a corner
   * - gokyo_clic_SS.spef, _TT.spef, _FF.spef
     - extracted parasitics
     - copies of the sign-off run's parasitics/CORNER.spef
   * - gokyo_clic_func.sdc, _shift.sdc
     - boundary constraints of each mode
     - copies of constraints/func.sdc and shift.sdc, with a first line naming the commit

Two edits follow the abstract writer. The grid's pins lie on M9 alone, so the
M8 straps are added to VDD and VSS as pins before writing. The writer blocks
every occupied layer, the implant layers and M8 and M9 included, so the
obstructions are cut back to M1 to M7.

The timing models read the corner's libraries (the platform's WC, TC and BC
lists with the SRAM's typical view), gokyo_clic.v and the corner's SPEF, and
constraints/func.sdc without its set_driving_cell line, since the model would
otherwise count the driving cell into every arc. Each session first requires
every net with a load to carry parasitics. The three SPEF files are equal,
because the kit has one set of extraction rules.

Run time and memory
-------------------

Two earlier attempts were slower. The first stopped after 30 min in the
abstract's read-back, a Tcl regular expression with a back-reference over the
whole file; the read-back now goes line by line, and every session has a
time-out (HANDOFF_TIMEOUT, 1800 s). In the second, each timing-model session
took 280 s, 196 s of it in the parasitics check's ``get_pins -of_objects``
with a filter; it now walks each net's pins.

The run took 174 s on a machine shared with a layout run (load average 8 on
15 cores), two single-thread openroad sessions at a time. A first run at load
average 13 took 187 s.

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - netlists
     - 5 s
     - 0.67 GB
   * - abstract
     - 11 s
     - 0.97 GB
   * - timing model SS, TT, FF
     - 79, 81 and 81 s
     - 1.94, 1.95 and 1.96 GB

The two timing-model sessions together peaked at 3.9 GB (resident memory of
the whole run sampled every 2 s). The folder holds 854 MB.

GDS and LEF in KLayout
----------------------

.. list-table::
   :header-rows: 1

   * - View
     - Top cell
     - Bounding box (um)
     - Pins
     - Layers
   * - gokyo_clic.gds
     - gokyo_clic (190 cells)
     - 0, 0 to 491.616, 98.280
     - 218 labels: 136 on M4 (40/2), 80 on M5 (50/2), VDD and VSS on M9 (90/2)
     - pin shapes 136 on 40/251, 80 on 50/251, 46 on 90/251; 41 layers in all
   * - gokyo_clic.lef
     - gokyo_clic (CLASS BLOCK)
     - 0, 0 to 491.616, 98.280
     - 218 names: 136 on M4, 80 on M5, VDD and VSS with 10 shapes on M8 and 46 on M9
     - one obstruction each on M1 to M7

The target's own reading of the LEF puts the 68 uplink pins on the west edge
and the 68 cleaned pins on the east edge, both on M4, and the other 80 signal
pins on the north edge on M5.

Netlists and SPEF in OpenSTA
----------------------------

gokyo_clic.v linked with the SS libraries: 135,202 instances, 134,510 nets and
216 ports. It equals the flow's own 6_final.v byte for byte. With
gokyo_clic_SS.spef, ``report_parasitic_annotation`` found 1,313 drivers
without a wire (1,311 clock-tree dummy loads, clkbuf_leaf_24_fe_clk and
max_length10594, none with a load) and none partly annotated. The netlist
leaves out 164,680 fill and decap cells (FILLER, FILLERxp5 and DECAPx1 to
DECAPx10, in both flavors) and 5,781 TAPCELL_ASAP7_75t_L, and keeps the 135
TIELOx1 cells. gokyo_clic_physical.v linked with all 305,663 instances, the
15 physical-only masters as black boxes and the SRAM's supply pins unknown to
its Liberty view.

Timing models against the block's timing
----------------------------------------

Each model was read in sta inside a one-instance wrapper, clocks propagated
from the wrapper's ports, 5 fF on the outputs. The block was read in sta as
gokyo_clic.v with gokyo_clic_SS.spef and the constraints named in each column,
clocks propagated. The setup requirement is the worst over the group's ports
of the data delay from the port, less the capture clock's latency from the
clock port, plus the register's setup time (clock uncertainty excluded); a
negative value allows the data after the clock edge. Clock-to-output is the
latest arrival at the port after the clock edge at the clock port.

.. list-table:: SS, in ps
   :header-rows: 1

   * - Ports
     - Figure
     - Liberty
     - STA, func.sdc
     - STA, no driving cell
     - STA, no driving cell or derate
   * - ul_data
     - setup
     - -163.0
     - -146.4
     - -135.1
     - -163.0
   * - ul_valid, ul_ant
     - setup
     - -168.4
     - -153.4
     - -141.1
     - -168.4
   * - ref_data
     - setup
     - -114.1
     - -75.0
     - -72.6
     - -114.1
   * - ref_valid
     - setup
     - -184.7
     - -152.0
     - -147.0
     - -184.7
   * - cl_data
     - clock-to-output
     - 594.2
     - 631.2
     - 606.3
     - 577.4
   * - cl_valid, cl_ant
     - clock-to-output
     - 622.9
     - 663.3
     - 638.3
     - 607.9
   * - ref_ready
     - clock-to-output
     - 672.9
     - 707.0
     - 688.9
     - 656.1

The worst ports are the same in every column (ul_data[25], ul_ant[2],
ref_data[1], cl_data[59], cl_ant[0]). For ul_data[25] under func.sdc, sta
gives 206.0 ps of data delay, 373.7 ps of clock latency and 21.2 ps of setup.

The setup arcs equal the block's timing to 0.1 ps once the SDC's derates are
left out as well, so write_timing_model ignores set_timing_derate. Leaving out
the derates moves setup by 27 to 42 ps and clock-to-output by 29 to 33 ps. The
driving cell on the inputs adds 18 to 25 ps to the block's clock-to-output and
takes 2 to 12 ps off its setup requirement. Against the block as signed off
(func.sdc), the models are therefore 15 to 39 ps optimistic in setup and 34 to
40 ps short in clock-to-output. A top that reads these models must derate the
block's arcs itself (set_timing_derate -cell_check and -cell_delay). The
clock-to-output arcs lie 15 to 17 ps above the un-derated timing, which was
not traced further.

The models keep the corners apart. Their worst clock-to-output at cl_data is
594.2 ps at SS, 432.6 ps at TT and 340.0 ps at FF, and their maximum clock
tree latency on fe_clk 647.2, 477.1 and 380.0 ps. The setup requirement at
ul_data is -142.9 ps at TT and -127.4 ps at FF. Every model holds 111 setup,
109 hold and 101 clock-to-output arcs.

Refused inputs
--------------

Each of these stopped the target or its session with ``handoff: FAIL``:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - a database that does not exist
     - database build/dev/handoff/missing.odb is missing or empty
   * - 5_route.odb in place of 6_final.odb
     - the sign-off run in build/signoff_run3b did not read .../5_route.odb
   * - HANDOFF_TIMEOUT=3
     - netlist timed out after 3 s
   * - the abstract without the M8 step (a copy of handoff_lef.tcl)
     - lef VDD has no pin shape on M8
   * - the global-route SPEF of the same run for SS
     - liberty SS the parasitics do not cover the netlist (fe_clk_cleaned_port_delay_1/Y)

Not checked
-----------

- Hold arcs and the TT and FF models were not compared with the block's
  timing. The models carry one clock-to-output table per output, which a top
  uses for hold as well; whether it follows the early or the late path was
  not checked.
- The models use the platform's sequential libraries, where the sign-off run
  reads copies with the clock gates' ``when`` conditions removed.
- The LEF carries no antenna values and was not read by a router or placed in
  a top floorplan. The GDS labels the supplies on M9 only.
- The boundary SDC files source /opt/signoff/sdc.tcl and give input and
  output delays against register clock pins inside the block, so a top can't
  read them as they are.
- The shift mode has no timing model.
