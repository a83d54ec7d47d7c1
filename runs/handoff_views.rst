Hand-off views of full run 5
============================

``make handoff`` writes the block's views for chip integration from the final
database of the signed-off run. This record covers its run on full run 5, a
fresh clone of commit 1b0b911, whose sign-off in build/signoff/gokyo_clic gave
SIGNOFF PASS, and what a second reader showed for each view. That sign-off ran
without ``--release`` (report.json reads ``"release": false``). ``signoff run
--release`` on the same build afterwards also gave SIGNOFF PASS.

``make signoff`` ran the target as its hand-off step with the default
folders (views in build/handoff, sign-off run in build/signoff/gokyo_clic) and
wrote its log to build/signoff_full/handoff.log.

.. code-block:: text

   make handoff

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

The folder holds the 12 views that handoff.log lists, each with the byte
count the log gives. The GDS equals 6_final.gds byte for byte, each SPEF
equals the sign-off run's parasitics/CORNER.spef, and both SDC files name
commit 1b0b911 in their first line and equal constraints/func.sdc and
shift.sdc of the clone below it.

Run time and memory
-------------------

Every session runs on one thread under a time-out (HANDOFF_TIMEOUT, 1800 s),
two sessions at a time. The abstract is read back line by line, and the
parasitics check walks each net's pins.

The run took 165 s. The times and peak memory below are the ones handoff.log
gives for each session.

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - netlists
     - 5 s
     - 0.65 GB
   * - abstract
     - 11 s
     - 0.96 GB
   * - timing model SS, TT, FF
     - 75, 75 and 77 s
     - 1.88, 1.91 and 1.94 GB

The SS and TT sessions ran together, so the run needed at most 3.8 GB, the
sum of their own peaks. The folder holds 876 MB.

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
     - gokyo_clic (187 cells)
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
pins on the north edge on M5. It gave VDD and VSS 5 M8 straps and 23 M9
shapes each.

Netlists and SPEF in OpenSTA
----------------------------

gokyo_clic.v linked with the SS libraries: 129,655 instances, 128,835 nets and
216 ports. It equals the flow's own 6_final.v byte for byte. With
gokyo_clic_SS.spef, ``report_parasitic_annotation`` found 1,439 drivers
without a wire and none partly annotated. All 1,439 are the clock tree's
dummy loads (clkload0 to clkload1438), whose outputs the netlist leaves
unconnected. The netlist leaves out 164,835 fill and decap cells (FILLER,
FILLERxp5 and DECAPx1 to DECAPx10, in both flavors) and 5,781
TAPCELL_ASAP7_75t_L, and keeps the 135 TIELOx1 cells.
gokyo_clic_physical.v linked with all 300,271 instances, 128,837 nets and 218
ports, the 15 physical-only masters as black boxes and the supply pins of the
8 SRAM macros unknown to their Liberty view.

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
     - -132.7
     - -112.8
     - -109.3
     - -132.7
   * - ul_valid, ul_ant
     - setup
     - -140.2
     - -121.0
     - -116.8
     - -140.2
   * - ref_data
     - setup
     - -79.5
     - -43.0
     - -40.4
     - -79.5
   * - ref_valid
     - setup
     - -193.1
     - -161.5
     - -159.9
     - -193.1
   * - cl_data
     - clock-to-output
     - 509.1
     - 533.3
     - 516.1
     - 491.5
   * - cl_valid, cl_ant
     - clock-to-output
     - 521.3
     - 548.8
     - 531.6
     - 506.3
   * - ref_ready
     - clock-to-output
     - 628.9
     - 660.1
     - 642.6
     - 612.0

The worst ports are ul_data[59], ul_valid, ref_data[12], cl_data[59] and
cl_ant[0] in every column but one. Under func.sdc the worst uplink and
reference data ports are ul_data[33] and ref_data[3]. For ul_data[33] under
func.sdc, sta gives 175.4 ps of data delay, 312.3 ps of clock latency and
24.1 ps of setup.

The setup arcs equal the block's timing to 0.1 ps once the SDC's derates are
left out as well, so write_timing_model ignores set_timing_derate. Leaving out
the derates moves setup by 23 to 39 ps and clock-to-output by 25 to 31 ps. The
driving cell on the inputs adds 17 to 18 ps to the block's clock-to-output and
takes 2 to 4 ps off its setup requirement. Against the block as signed off
(func.sdc), the models are therefore 19 to 37 ps optimistic in setup and 24 to
31 ps short in clock-to-output. A top that reads these models must derate the
block's arcs itself (set_timing_derate -cell_check and -cell_delay). The
clock-to-output arcs lie 15 to 18 ps above the un-derated timing, which was
not traced further.

The models keep the corners apart. Their worst clock-to-output at cl_data is
509.1 ps at SS, 380.6 ps at TT and 307.9 ps at FF, and their maximum clock
tree latency on fe_clk (rising) 341.1, 262.8 and 224.0 ps. The setup
requirement at ul_data is -124.7 ps at TT and -118.7 ps at FF. Every model
holds 111 setup, 109 hold and 101 clock-to-output arcs.

Refused inputs
--------------

These inputs were given with the scripts of commit 1b0b911 and full run 5's
files, the abstract without the M8 step and the cut SPEF to their own
sessions and the others to the target. Each stopped with ``handoff: FAIL``:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - a database that does not exist
     - database build/dev/handoff5/missing.odb is missing or empty
   * - 5_route.odb in place of 6_final.odb
     - the sign-off run in .../signoff/gokyo_clic did not read .../5_route.odb
   * - HANDOFF_TIMEOUT=3
     - netlist timed out after 3 s
   * - the abstract without the M8 step (a copy of handoff_lef.tcl)
     - lef VSS has no pin shape on M8, and the same for VDD
   * - full run 5's SS SPEF without its 100th net (the output of
       ``cl_data[56]``), given to the SS session alone
     - liberty SS the parasitics do not cover the netlist (1 of 1,440
       drivers without a wire is loaded)

The global-route SPEF of full run 5 (5_1_grt_slow.spef) given for SS was not
refused. It names every net of the final netlist, so the SS session found the
same 1,439 unloaded drivers without a wire and wrote a model. The check proves
that the parasitics cover the netlist, not where they came from. The target
takes its SPEF only from the sign-off run's parasitics folder.

Not checked
-----------

- The run's whole memory was not sampled while it ran, so its peak is known
  only as the sum of the two largest sessions that ran together.
- Hold arcs and the TT and FF models were not compared with the block's
  timing. The models carry one clock-to-output table per output, which a top
  uses for hold as well; whether it follows the early or the late path was
  not checked.
- The models use the platform's sequential libraries, where the sign-off run
  reads copies with the clock gates' ``when`` conditions removed.
- Nothing in the views proves that the SPEF came from the sign-off run,
  because the session's check accepts any SPEF that covers the netlist.
- The LEF carries no antenna values and was not read by a router or placed in
  a top floorplan. The GDS labels the supplies on M9 only.
- The boundary SDC files source /opt/signoff/sdc.tcl and give input and
  output delays against register clock pins inside the block, so a top can't
  read them as they are.
- The shift mode has no timing model.
