Hand-off views of full run 7
============================

``make handoff`` writes the block's views for chip integration from the final
database of the signed-off run. This record covers its run on full run 7, the
build of commit 67e099b whose sign-off run gave SIGNOFF PASS, with the
scripts of commit 89b3b1f. Three things changed since release 1.0, whose
views full run 5 wrote: the timing models carry the block's derates, the
constraints stand alone, and the power is given with each SRAM counted once.

.. code-block:: text

   make handoff FLOW_BUILD=/var/cache/gokyo_run7_build/flow HANDOFF_DIR=build/dev/handoff11/views \
     HANDOFF_SIGNOFF=/var/cache/gokyo_run7_build/signoff/gokyo_clic
   make handoff-bad HANDOFF_DIR=build/dev/handoff11/views HANDOFF_SIGNOFF=/var/cache/gokyo_run7_build/signoff/gokyo_clic

The target passed with 19 views in 1,484 s. Every figure below is a line of
its log (build/dev/handoff11/handoff.log) or of the bad-input run, except the
one tried by hand that Timing models against the flat block marks as such.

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
   * - gokyo_clic.v, gokyo_clic_physical.v
     - netlist without fill, decap and tap cells; netlist with every cell
     - ``write_verilog``
   * - gokyo_clic_SS.lib, _TT.lib, _FF.lib
     - functional-mode timing models for late analysis
     - ``write_timing_model``, one session a corner, then handoff_model.py
   * - gokyo_clic_SS_early.lib, _TT_early.lib, _FF_early.lib
     - the same with the early clock-to-output, for early analysis
     - handoff_model.py
   * - gokyo_clic_SS.spef, _TT.spef, _FF.spef
     - extracted parasitics
     - copies of the sign-off run's parasitics/CORNER.spef
   * - gokyo_clic_func_SS.sdc to gokyo_clic_shift_FF.sdc
     - stand-alone constraints, one per mode and corner
     - handoff_sdc.tcl

The LEF, both netlists and the SPEF equal byte for byte the views that full
run 7's own ``make signoff`` wrote with the release 1.0 scripts, and the GDS
equals 6_final.gds. Full run 7 repeats full run 5's layout, so the release
1.0 checks of the abstract and netlists in KLayout and OpenSTA still hold;
they were not repeated.

Every timing session now reads the kit's sequential libraries with the clock
gates' ``when`` condition removed from their clock arcs, as the sign-off run
does. The copies equal the sign-off run's liberty/opt files byte for byte.
Without them a gate whose SE is held at 1 passes no clock edge in OpenSTA.

Timing models against the flat block
------------------------------------

``write_timing_model`` ignores ``set_timing_derate``. Release 1.0 therefore
handed off models that were optimistic against the block as signed off, and
asked the top to derate them, which does not cover the setup side.

The target now measures every arc twice in OpenSTA under the hand-off
constraints of the functional mode, with the port delays and the clock
uncertainty set to 0 and every input driven by ``BUFx2_ASAP7_75t_R``: once on
the flat block (netlist and SPEF, derates in), and once on the written model
inside a wrapper with the block's ports (derates set to 1.0). It times each
input's setup and hold for a rising and a falling data edge, and each output's
late and early clock-to-output at the seven loads of the model's table and at
the constraints' 5 fF. The flat session reads the SPEF again after each load,
because OpenSTA keeps a net's reduced parasitics when only its load changes
(without that, the flat clock-to-output did not move with the load).

handoff_model.py adds the difference to each setup and hold constraint and to
each clock-to-output entry, rounded up to 0.01 ps. The model's output pin adds
its own capacitance (up to 2.5 fF) to the port load, so the offsets are
interpolated along the load at which the model looks the table up. The late
model takes the late offsets, and the early model the early ones with the
same constraints. A third session times the pair (``read_liberty -max`` and
``-min``) and the target fails if any arc is more than 0.5 ps optimistic at
any load. The tolerance covers the model's linear interpolation between the
table's loads, where the flat delay curves. The largest optimism left was
0.14 ps at SS, 0.15 ps at TT and 0.13 ps at FF, each time the early
clock-to-output of ``cl_data[47]`` at a port load of 46.08 fF, which the
model looks up between two table points.

The tables give each port group's worst figure. Setup and hold are the
requirement at the clock pin (setup before the edge, hold after it), the
clock-to-output is the arrival at the port after the edge at the clock pin,
at 5 fF. Optimism is the model's slack less the flat block's, the worst
arc of the group.

.. list-table:: Models against the flat block at SS, ps
   :header-rows: 1

   * - Ports
     - Figure
     - Flat
     - Written
     - Corrected
     - Optimism written
     - Optimism corrected
   * - uplink in
     - hold
     - 238.2
     - 211.0
     - 238.2
     - 29.0
     - 0.00
   * - uplink in
     - setup
     - -112.8
     - -139.4
     - -112.8
     - 27.4
     - 0.00
   * - reference in
     - hold
     - 341.5
     - 306.5
     - 341.5
     - 38.8
     - 0.00
   * - reference in
     - setup
     - -43.0
     - -85.4
     - -43.0
     - 42.8
     - 0.00
   * - scan in
     - hold
     - 386.9
     - 356.1
     - 386.9
     - 39.9
     - 0.00
   * - scan in
     - setup
     - 75.4
     - 41.5
     - 75.4
     - 35.8
     - 0.00
   * - resets
     - setup
     - 213.2
     - -179.1
     - 213.2
     - 449.4
     - 0.00
   * - cleaned out
     - clock-to-output, early
     - 419.1
     - 468.8
     - 419.2
     - 60.0
     - 0.03
   * - cleaned out
     - clock-to-output, late
     - 548.8
     - 530.6
     - 548.8
     - 18.2
     - 0.02
   * - reference ready out
     - clock-to-output, early
     - 562.8
     - 627.9
     - 562.7
     - 69.4
     - -0.03
   * - reference ready out
     - clock-to-output, late
     - 660.1
     - 638.4
     - 660.0
     - 24.4
     - 0.10
   * - status out
     - clock-to-output, early
     - 544.5
     - 606.8
     - 544.5
     - 68.6
     - 0.00
   * - status out
     - clock-to-output, late
     - 661.1
     - 639.9
     - 661.1
     - 24.5
     - 0.06
   * - scan out
     - clock-to-output, early
     - 516.9
     - 570.4
     - 516.9
     - 77.6
     - 0.02
   * - scan out
     - clock-to-output, late
     - 825.1
     - 796.3
     - 825.1
     - 31.2
     - 0.00

.. list-table:: Models against the flat block at TT, ps
   :header-rows: 1

   * - Ports
     - Figure
     - Flat
     - Written
     - Corrected
     - Optimism written
     - Optimism corrected
   * - uplink in
     - hold
     - 203.6
     - 183.8
     - 203.6
     - 20.9
     - 0.00
   * - uplink in
     - setup
     - -108.9
     - -128.7
     - -108.9
     - 20.3
     - 0.00
   * - reference in
     - hold
     - 285.9
     - 259.9
     - 285.9
     - 28.5
     - 0.00
   * - reference in
     - setup
     - -72.8
     - -104.3
     - -72.8
     - 31.5
     - 0.00
   * - scan in
     - hold
     - 298.8
     - 275.6
     - 298.8
     - 30.9
     - 0.00
   * - scan in
     - setup
     - 69.5
     - 42.3
     - 69.5
     - 28.1
     - 0.00
   * - resets
     - setup
     - 141.6
     - -151.9
     - 141.6
     - 350.4
     - 0.00
   * - cleaned out
     - clock-to-output, early
     - 318.3
     - 355.5
     - 318.3
     - 43.3
     - 0.02
   * - cleaned out
     - clock-to-output, late
     - 408.1
     - 394.1
     - 408.1
     - 14.0
     - 0.01
   * - reference ready out
     - clock-to-output, early
     - 426.9
     - 475.5
     - 426.8
     - 50.6
     - -0.05
   * - reference ready out
     - clock-to-output, late
     - 497.1
     - 479.6
     - 497.0
     - 18.8
     - 0.07
   * - status out
     - clock-to-output, early
     - 415.9
     - 462.5
     - 415.9
     - 50.4
     - 0.00
   * - status out
     - clock-to-output, late
     - 501.1
     - 483.8
     - 501.1
     - 18.7
     - 0.06
   * - scan out
     - clock-to-output, early
     - 382.1
     - 421.5
     - 382.1
     - 56.5
     - 0.03
   * - scan out
     - clock-to-output, late
     - 613.8
     - 590.1
     - 613.8
     - 23.6
     - -0.01

.. list-table:: Models against the flat block at FF, ps
   :header-rows: 1

   * - Ports
     - Figure
     - Flat
     - Written
     - Corrected
     - Optimism written
     - Optimism corrected
   * - uplink in
     - hold
     - 184.0
     - 168.6
     - 184.0
     - 16.5
     - 0.00
   * - uplink in
     - setup
     - -105.3
     - -121.1
     - -105.3
     - 16.1
     - 0.00
   * - reference in
     - hold
     - 253.5
     - 232.6
     - 253.5
     - 22.5
     - 0.00
   * - reference in
     - setup
     - -84.9
     - -110.1
     - -84.9
     - 25.2
     - 0.00
   * - scan in
     - hold
     - 247.6
     - 228.6
     - 247.6
     - 25.7
     - 0.00
   * - scan in
     - setup
     - 58.3
     - 35.3
     - 58.3
     - 24.2
     - 0.00
   * - resets
     - setup
     - 104.8
     - -136.1
     - 104.8
     - 294.0
     - 0.00
   * - cleaned out
     - clock-to-output, early
     - 260.2
     - 290.5
     - 260.2
     - 33.9
     - 0.02
   * - cleaned out
     - clock-to-output, late
     - 327.4
     - 316.7
     - 327.4
     - 11.1
     - 0.01
   * - reference ready out
     - clock-to-output, early
     - 349.4
     - 388.6
     - 349.3
     - 39.8
     - -0.07
   * - reference ready out
     - clock-to-output, late
     - 404.5
     - 389.7
     - 404.4
     - 15.4
     - 0.08
   * - status out
     - clock-to-output, early
     - 341.8
     - 380.2
     - 341.8
     - 40.3
     - 0.00
   * - status out
     - clock-to-output, late
     - 409.6
     - 394.8
     - 409.6
     - 15.4
     - 0.06
   * - scan out
     - clock-to-output, early
     - 303.9
     - 335.3
     - 303.9
     - 44.9
     - 0.01
   * - scan out
     - clock-to-output, late
     - 493.6
     - 474.8
     - 493.7
     - 18.9
     - -0.01


The written models were 16 to 43 ps optimistic in setup, 17 to 40 ps in hold
and 11 to 31 ps in the late clock-to-output, the largest at SS. Their single
clock-to-output table was also 34 to 78 ps later than the block's earliest
output change, which a top's hold check would have taken as the truth. The
reset arcs moved by 294 to 449 ps. The block bounds a reset by ``set_max_delay
1000 -ignore_clock_latency``, and the written arc counted the clock latency
against it. The corrected arc holds the data delay and setup time against
that bound, so a top must bound the resets in the same way.

By hand, outside the target, the SS model that full run 7's own ``make
signoff`` wrote with the release 1.0 scripts gave, in the wrapper,
``cl_data[33]`` a clock-to-output of 481.0 ps, 505.0 ps with a global
``set_timing_derate -late 1.05 -cell_delay``, and 481.0 ps again with a derate
of 1.0 on the instance. A top can thus keep its global derates off the block.

Stand-alone constraints
-----------------------

The hand-off SDC of release 1.0 were copies of constraints/func.sdc and
shift.sdc. They sourced the sign-off command's SDC procedures and gave every port
delay with ``-reference_pin`` on a register inside the block, so a top could
not read them.

handoff_sdc.tcl now reads each mode's constraints on the hand-off netlist and
SPEF as sign-off does, takes from ``at_mean_arrival`` the register that it names for
each clock, and measures that register's late and early clock arrival. It
then writes the constraints again line by line: the lines that source and call the procedures go, each
port delay is given against the clock with the arrival added (inputs) or
subtracted (outputs), late for ``-max`` and early for ``-min``, and
``set_propagated_clock`` is added. A line that still names a procedure or a
reference pin stops the target. The register and its arrival change with the
corner, so each mode has a file per corner.

.. list-table:: Reference registers, ps after the edge at the clock pin, both modes
   :header-rows: 1

   * - Clock
     - Corner
     - Register
     - Late
     - Early
   * - ``fe_clk``
     - SS
     - ``u_uplink_fifo/storage[5][54]$_SDFFCE_PN0P_``
     - 358.795
     - 309.980
   * - ``core_clk``
     - SS
     - ``g_slice[2].u_slice/ul_out[17]$_DFF_P_``
     - 488.878
     - 424.767
   * - ``fe_clk``
     - TT
     - ``u_cleaned_fifo/g_wr_pointer_sync[0].u_sync/stage_q[1]$_DFF_P_``
     - 280.790
     - 243.466
   * - ``core_clk``
     - TT
     - ``g_slice[2].u_slice/u_fir/window_stored[75]$_DFF_P_``
     - 381.700
     - 330.281
   * - ``fe_clk``
     - FF
     - ``u_uplink_fifo/storage[1][60]$_SDFFCE_PN0P_``
     - 236.551
     - 205.133
   * - ``core_clk``
     - FF
     - ``g_slice[5].u_slice/u_fir/window_stored[42]$_DFF_P_``
     - 320.016
     - 276.723

These are the registers that the sign-off run's own timing names at each
corner. handoff_timing.tcl reads each file with the netlist, the corner's
SPEF and libraries and nothing else, and times again every port path that the
sign-off run reports (the worst path of each endpoint, where it starts or ends
at a port): 431 paths in the functional mode at each corner, and 2,130 to
2,289 in shift. It also times the worst setup and hold path of every port
under the new file and under the block's own constraints. The target fails
if any slack differs by more than 0.01 ps, which leaves room for the delays
written to 0.001 ps. The worst slacks of the groups in the log differ from
sign-off's by 0.002 ps at most.

.. list-table:: Worst port slack under the hand-off constraints, ps (the sign-off figure agrees within 0.002 ps)
   :header-rows: 1

   * - Ports
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - uplink in
     - functional
     - 917.450
     - 991.487
     - 1,032.161
     - 63.806
     - 31.901
     - 13.107
   * - reference in
     - functional
     - 24.134
     - 161.093
     - 234.889
     - 75.248
     - 36.415
     - 15.252
   * - scan in
     - functional
     - 112.310
     - 170.873
     - 207.403
     - 29.875
     - 23.448
     - 21.137
   * - resets
     - functional
     - 297.953
     - 476.742
     - 575.223
     - not checked
     - not checked
     - not checked
   * - cleaned out
     - functional
     - 863.384
     - 926.125
     - 962.578
     - 101.169
     - 66.825
     - 47.093
   * - reference ready out
     - functional
     - 298.822
     - 354.640
     - 385.530
     - 130.008
     - 88.587
     - 64.636
   * - status out
     - functional
     - 297.737
     - 350.582
     - 380.439
     - 111.730
     - 77.621
     - 57.067
   * - scan out
     - functional
     - 133.826
     - 237.938
     - 296.368
     - 118.781
     - 78.061
     - 53.875
   * - scan in
     - shift
     - 7,265.791
     - 7,349.758
     - 7,405.117
     - 29.875
     - 23.448
     - 21.137
   * - scan out
     - shift
     - 7,363.826
     - 7,467.938
     - 7,526.368
     - 118.781
     - 78.061
     - 53.875
   * - resets
     - shift
     - 79.864
     - 276.565
     - 385.299
     - 51.499
     - 32.569
     - 18.380


Power
-----

handoff_power.py reads the sign-off run's power figures, its power report of
each instance and the power that its IR-drop analysis gave each instance on
both rails. It fails unless the sign-off total equals the instances' sum plus
3 mW for each SRAM, its own breakdown gives the same split, and the drop
analysis gave each SRAM its pin power plus 3 mW.

.. list-table:: Power on the workload at TT, functional mode (sign-off run of full run 7)
   :header-rows: 1

   * - Part
     - mW
   * - clock network
     - 19.31
   * - registers
     - 15.93
   * - other logic
     - 21.52
   * - cells other than the SRAMs
     - 56.76
   * - SRAMs, pin power of their view (8)
     - 22.72
   * - SRAMs at the specification's 3 mW each
     - 24.00
   * - block, each SRAM once at its view's pin power
     - 79.48
   * - block, each SRAM once at 3 mW
     - 80.76
   * - drop analysis and sign-off power_mw (SRAMs counted twice)
     - 103.48
   * - leakage, within each total
     - 1.15


The total with each SRAM once at 3 mW, 80.76 mW, is the block's power for
planning. The drop analysis used 103.48 mW, the sign-off ``power_mw``, in
which each SRAM counts at 5.83 to 5.85 mW.

Run time and memory
-------------------

Every session runs on one thread under a time-out (HANDOFF_TIMEOUT, 1800 s),
three at a time (HANDOFF_SESSIONS). The run took 1,484 s. The flat timing
of the functional mode is the longest part, since it reads the SPEF nine times.

.. list-table::
   :header-rows: 1

   * - Session
     - Time, s
     - Peak memory, GB
   * - netlists
     - 5
     - 0.62
   * - abstract
     - 11
     - 0.92
   * - model written, SS, TT, FF
     - 75 to 77
     - 1.80 to 1.85
   * - constraints written, func and shift
     - 149 to 163
     - 1.84 to 1.89
   * - flat timing, func
     - 751 to 789
     - 1.67 to 1.72
   * - flat timing, shift
     - 196 to 210
     - 1.61 to 1.66
   * - model in the wrapper, written and corrected
     - 4 to 5
     - 0.28

Three sessions at a time needed at most 5.7 GB, the sum of the three
largest peaks. The 19 views hold 877 MB.

Refused inputs
--------------

``make handoff-bad`` gives the checks of a finished hand-off the cases of
tests/cases/handoff and requires each to fail with its own message. It passed
in 197 s.

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - constraints/func.sdc given as the hand-off constraints of the functional mode at SS
     - timing func SS constraints/func.sdc is not stand-alone: source /opt/signoff/sdc.tcl
   * - the shift constraints at SS without the reference inputs' ``-max`` delay (sdc_without_reference_max.sed)
     - ports shift SS 69 port slacks differ by more than 0.01 ps (the first:
       ``ref_data[0] setup timed under only one of the constraint sets``)
   * - the SS model with the rising setup constraint of ``ref_data[3]`` 5 ps smaller (model_optimistic_setup.awk)
     - model SS 1 arcs optimistic beyond 0.5 ps against the flat block
       (``setup ref_data[3] rise - optimistic by 4.99 ps``)
   * - the sign-off power report without slice 7's SRAM (power_sram_dropped.sed)
     - power power_mw 103.480 is not the instances' 76.639 mW plus 7 x 3.0 mW

The release 1.0 cases (a missing database, 5_route.odb in place of
6_final.odb, a time-out of 3 s, an abstract without the M8 step, and a SPEF
without one loaded net) were refused then and were not given again; the code
that refuses them has not changed.

Not checked
-----------

- The models' setup and hold constraints are single values at the slew of a
  ``BUFx2_ASAP7_75t_R`` driver. A top that drives a pin otherwise was not
  timed against the flat block.
- The instance derate of 1.0 was tried by hand on one arc of release 1.0's SS
  model, not on the corrected models or in another tool.
- The models' clock tree latency (``min_clock_tree_path``,
  ``max_clock_tree_path``) is as written, without the derates.
- The shift mode has no timing model, and its constraints were checked for
  port slack alone.
- No top read the views: the LEF was not placed or routed, and the models and
  constraints were not read by a tool other than OpenSTA.
- The LEF carries no antenna values. The GDS labels the supplies on M9 only.
- Nothing in the views proves that the SPEF came from the sign-off run; the
  check accepts any SPEF that covers the netlist.
