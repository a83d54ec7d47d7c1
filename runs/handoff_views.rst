Hand-off views
==============

``make handoff`` writes the block's views for chip integration from the final
database of the signed-off run. This record covers the hand-off of two
closing runs, full run 8 (release 1.1) and full run 9 (release 1.2).

Full run 8
----------

The hand-off of full run 8, the closing run of release 1.1, was built by
``make signoff`` in a clean clone of commit fac35d4 with an empty build
folder. The hand-off scripts are those of the same commit, and they differ
from the scripts of commit 89b3b1f, which wrote full run 7's views, in
comments only. The sign-off run of the build gave SIGNOFF PASS with 28
checks.

Full run 8 differs from full run 7 in the global-route stage, whose repair now
reads the project's own capacitance model (run record Global-route
capacitance model on full run 7). Its routed layout, its extraction and
therefore its netlists, SPEF, models and constraints differ from full run 7's.

``make signoff`` ran the target and its bad inputs with the default folders
(views in build/handoff, sign-off run in build/signoff/gokyo_clic). These
lines are from the run's own log and from build/signoff_full/handoff.log:

.. code-block:: text

   signoff: handoff: PASS in 1927 s
   signoff: handoff-bad-input: PASS in 250 s
   handoff: build/flow/results/asap7/gokyo_clic/base/6_final.odb, its GDS and constraints as read by the sign-off run in build/signoff/gokyo_clic (verdict PASS)
   handoff: passed, 19 views in build/handoff in 1927 s

Every figure below is a line of build/signoff_full/handoff.log or
handoff-bad-input.log, except the byte comparisons, made with ``cmp`` after
the run, the models' pin capacitance, read from the Liberty files, and the
figures that the text gives as full run 7's.

Views
~~~~~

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

The GDS equals 6_final.gds, gokyo_clic.v equals the flow's 6_final.v, and each
SPEF equals the sign-off run's parasitics/CORNER.spef, byte for byte. The
outline, the pins and the grid did not change, and the LEF is byte for byte
the one of full run 7, which full run 7's own ``make signoff`` also wrote with
the release 1.0 scripts. The release 1.0 check of the abstract in KLayout
therefore still holds. The GDS and the netlists differ from full
run 7's and were not read again in KLayout or OpenSTA outside the target. In
the target, each model session found 1,439 drivers without a wire, none of
them loaded and none partly annotated, as in full run 7, and the physical
netlist holds 300,555 instances (300,271 in full run 7).

Every timing session reads the kit's sequential libraries with the clock
gates' ``when`` condition removed from their clock arcs, as the sign-off run
does. The six copies equal the sign-off run's liberty/opt files byte for
byte. Without them a gate whose SE is held at 1 passes no clock edge in
OpenSTA.

Timing models against the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` ignores ``set_timing_derate``. Release 1.0 therefore
handed off models that were optimistic against the block as signed off, and
asked the top to derate them, which does not cover the setup side.

The target measures every arc twice in OpenSTA under the hand-off
constraints of the functional mode, with the port delays and the clock
uncertainty set to 0 and every input driven by ``BUFx2_ASAP7_75t_R``: once on
the flat block (netlist and SPEF, derates in), and once on the written model
inside a wrapper with the block's ports (derates set to 1.0). It times each
input's setup and hold for a rising and a falling data edge, and each output's
late and early clock-to-output at the seven loads of the model's table and at
the constraints' 5 fF. The flat session reads the SPEF again after each load,
because OpenSTA keeps a net's reduced parasitics when only its load changes.

handoff_model.py adds the difference to each setup and hold constraint and to
each clock-to-output entry, rounded up to 0.01 ps. The model's output pin adds
its own capacitance (up to 2.6 fF) to the port load, so the offsets are
interpolated along the load at which the model looks the table up. The late
model takes the late offsets, and the early model the early ones with the
same constraints. A third session times the pair (``read_liberty -max`` and
``-min``) and the target fails if any arc is more than 0.5 ps optimistic at
any load. The tolerance covers the model's linear interpolation between the
table's loads, where the flat delay curves. The largest optimism left was
0.14 ps at SS, TT and FF, each time the early clock-to-output of
``cl_data[47]`` at a port load of 46.08 fF, which the model looks up between
two table points. Each corner had 2,056 arc figures.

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
     - 224.1
     - 195.5
     - 224.1
     - 28.9
     - 0.00
   * - uplink in
     - setup
     - -112.4
     - -138.6
     - -112.4
     - 27.4
     - 0.00
   * - reference in
     - hold
     - 344.9
     - 310.5
     - 344.9
     - 38.0
     - 0.00
   * - reference in
     - setup
     - -51.4
     - -92.3
     - -51.4
     - 41.9
     - 0.00
   * - scan in
     - hold
     - 397.5
     - 367.3
     - 397.5
     - 40.0
     - 0.00
   * - scan in
     - setup
     - 77.6
     - 43.6
     - 77.6
     - 35.8
     - 0.00
   * - resets
     - setup
     - 226.6
     - -151.8
     - 226.6
     - 450.6
     - 0.00
   * - cleaned out
     - clock-to-output, early
     - 419.0
     - 468.6
     - 419.0
     - 60.0
     - 0.03
   * - cleaned out
     - clock-to-output, late
     - 548.1
     - 530.0
     - 548.1
     - 18.1
     - 0.02
   * - reference ready out
     - clock-to-output, early
     - 563.6
     - 629.2
     - 563.6
     - 69.8
     - -0.03
   * - reference ready out
     - clock-to-output, late
     - 661.2
     - 639.5
     - 661.2
     - 24.4
     - 0.06
   * - status out
     - clock-to-output, early
     - 545.1
     - 606.7
     - 545.0
     - 68.9
     - 0.00
   * - status out
     - clock-to-output, late
     - 664.7
     - 643.3
     - 664.7
     - 25.0
     - 0.06
   * - scan out
     - clock-to-output, early
     - 516.1
     - 569.5
     - 516.1
     - 77.5
     - 0.02
   * - scan out
     - clock-to-output, late
     - 822.4
     - 793.7
     - 822.4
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
     - 195.9
     - 175.2
     - 195.9
     - 20.9
     - 0.00
   * - uplink in
     - setup
     - -108.9
     - -128.6
     - -108.9
     - 20.3
     - 0.00
   * - reference in
     - hold
     - 288.6
     - 262.4
     - 288.6
     - 27.9
     - 0.00
   * - reference in
     - setup
     - -78.3
     - -108.7
     - -78.3
     - 30.9
     - 0.00
   * - scan in
     - hold
     - 308.2
     - 285.6
     - 308.2
     - 30.9
     - 0.00
   * - scan in
     - setup
     - 71.6
     - 44.4
     - 71.6
     - 28.2
     - 0.00
   * - resets
     - setup
     - 149.4
     - -135.0
     - 149.4
     - 351.2
     - 0.00
   * - cleaned out
     - clock-to-output, early
     - 318.2
     - 355.4
     - 318.2
     - 43.3
     - 0.02
   * - cleaned out
     - clock-to-output, late
     - 407.6
     - 393.7
     - 407.6
     - 14.0
     - 0.01
   * - reference ready out
     - clock-to-output, early
     - 428.0
     - 477.2
     - 428.0
     - 51.1
     - -0.05
   * - reference ready out
     - clock-to-output, late
     - 498.7
     - 481.2
     - 498.7
     - 18.8
     - 0.06
   * - status out
     - clock-to-output, early
     - 416.0
     - 462.3
     - 416.0
     - 50.7
     - 0.00
   * - status out
     - clock-to-output, late
     - 503.5
     - 486.0
     - 503.5
     - 19.0
     - 0.05
   * - scan out
     - clock-to-output, early
     - 381.4
     - 420.7
     - 381.5
     - 56.6
     - 0.02
   * - scan out
     - clock-to-output, late
     - 612.2
     - 588.6
     - 612.2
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
     - 178.8
     - 162.7
     - 178.8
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
     - 255.5
     - 234.5
     - 255.5
     - 22.1
     - 0.00
   * - reference in
     - setup
     - -90.1
     - -114.4
     - -90.1
     - 24.8
     - 0.00
   * - scan in
     - hold
     - 257.2
     - 238.8
     - 257.2
     - 25.7
     - 0.00
   * - scan in
     - setup
     - 60.6
     - 37.4
     - 60.6
     - 24.3
     - 0.00
   * - resets
     - setup
     - 109.5
     - -124.1
     - 109.5
     - 294.5
     - 0.00
   * - cleaned out
     - clock-to-output, early
     - 260.1
     - 290.4
     - 260.2
     - 33.9
     - 0.02
   * - cleaned out
     - clock-to-output, late
     - 327.1
     - 316.4
     - 327.1
     - 11.1
     - 0.01
   * - reference ready out
     - clock-to-output, early
     - 350.7
     - 390.5
     - 350.7
     - 40.2
     - -0.05
   * - reference ready out
     - clock-to-output, late
     - 406.4
     - 391.5
     - 406.3
     - 15.4
     - 0.08
   * - status out
     - clock-to-output, early
     - 341.8
     - 380.0
     - 341.8
     - 40.5
     - 0.00
   * - status out
     - clock-to-output, late
     - 411.1
     - 396.2
     - 411.1
     - 15.4
     - 0.06
   * - scan out
     - clock-to-output, early
     - 303.3
     - 334.6
     - 303.3
     - 45.0
     - 0.02
   * - scan out
     - clock-to-output, late
     - 492.5
     - 473.7
     - 492.5
     - 18.9
     - 0.00

The written models were 16 to 42 ps optimistic in setup, 17 to 40 ps in hold
and 11 to 31 ps in the late clock-to-output, the largest at SS. Their single
clock-to-output table was also 34 to 78 ps later than the block's earliest
output change, which a top's hold check would have taken as the truth. The
reset arcs moved by 294.5 to 450.6 ps. The block bounds a reset by
``set_max_delay 1000 -ignore_clock_latency``, and the written arc counted the
clock latency against it. The corrected arc holds the data delay and setup
time against that bound, so a top must bound the resets in the same way.

By hand, outside the target and on full run 7 only, the SS model that full
run 7's own ``make signoff`` wrote with the release 1.0 scripts gave, in the
wrapper, ``cl_data[33]`` a clock-to-output of 481.0 ps, 505.0 ps with a global
``set_timing_derate -late 1.05 -cell_delay``, and 481.0 ps again with a derate
of 1.0 on the instance. A top can thus keep its global derates off the block.
This was not repeated on full run 8.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SDC of release 1.0 were copies of constraints/func.sdc and
shift.sdc. They sourced the sign-off command's SDC procedures and gave every
port delay with ``-reference_pin`` on a register inside the block, so a top
could not read them.

handoff_sdc.tcl reads each mode's constraints on the hand-off netlist and
SPEF as sign-off does, takes from ``at_mean_arrival`` the register that it
names for each clock, and measures that register's late and early clock
arrival. It then writes the constraints again line by line. The lines that
source and call the procedures go, each port delay is given against the clock
with the arrival added (inputs) or subtracted (outputs), late for ``-max`` and
early for ``-min``, and ``set_propagated_clock`` is added. A line that still
names a procedure or a reference pin stops the target. The register and its
arrival change with the corner, so each mode has a file per corner.

.. list-table:: Reference registers, ps after the edge at the clock pin, both modes
   :header-rows: 1

   * - Clock
     - Corner
     - Register
     - Late
     - Early
   * - ``fe_clk``
     - SS
     - ``u_uplink_fifo/storage[2][56]$_SDFFCE_PN0P_``
     - 358.589
     - 309.766
   * - ``core_clk``
     - SS
     - ``u_front/u_interp/g_chain[2].u_mac/row_carry[21]$_DFF_P_``
     - 488.121
     - 424.703
   * - ``fe_clk``
     - TT
     - ``u_uplink_fifo/storage[3][12]$_SDFFCE_PN0P_``
     - 280.812
     - 243.042
   * - ``core_clk``
     - TT
     - ``g_slice[7].u_slice/u_port/g_addend[0].first_stored[13]$_DFF_P_``
     - 380.475
     - 330.512
   * - ``fe_clk``
     - FF
     - ``ul_data_q[48]$_SDFF_PP0_``
     - 236.346
     - 204.935
   * - ``core_clk``
     - FF
     - ``g_slice[6].u_slice/u_lms/taps[94]$_DFF_P_``
     - 319.662
     - 276.121

Both modes name the same register at each corner. Every register differs
from full run 7's, because ``at_mean_arrival`` takes the one nearest the mean,
and the means moved by 0.2 to 0.5 ps (``core_clk`` at SS, 456.411 ps against
456.821 ps in full run 7).

handoff_timing.tcl reads each file with the netlist, the corner's SPEF and
libraries and nothing else, and times again every port path that the
sign-off run reports (the worst path of each endpoint, where it starts or ends
at a port): 431 paths in the functional mode at each corner, and 2,171 to
2,289 in shift. It also times the worst setup and hold path of every port
under the new file and under the block's own constraints. The target fails
if any slack differs by more than 0.01 ps, which leaves room for the delays
written to 0.001 ps. The worst slacks of the groups in the log differ from
sign-off's by 0.001 ps at most.

.. list-table:: Worst port slack under the hand-off constraints, ps (the sign-off figure agrees within 0.001 ps)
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
     - 917.251
     - 991.498
     - 1,032.375
     - 77.630
     - 39.124
     - 18.162
   * - reference in
     - functional
     - 33.304
     - 167.840
     - 240.406
     - 71.816
     - 33.952
     - 12.598
   * - scan in
     - functional
     - 111.224
     - 170.266
     - 205.709
     - 19.197
     - 14.296
     - 10.911
   * - resets
     - functional
     - 285.279
     - 470.108
     - 570.816
     - not checked
     - not checked
     - not checked
   * - cleaned out
     - functional
     - 863.863
     - 926.603
     - 962.663
     - 101.250
     - 67.146
     - 47.215
   * - reference ready out
     - functional
     - 296.924
     - 351.726
     - 383.305
     - 130.916
     - 89.510
     - 66.610
   * - status out
     - functional
     - 293.403
     - 347.015
     - 378.556
     - 112.352
     - 77.516
     - 57.672
   * - scan out
     - functional
     - 135.715
     - 238.307
     - 297.137
     - 124.706
     - 81.249
     - 56.867
   * - scan in
     - shift
     - 7,263.858
     - 7,347.593
     - 7,403.072
     - 19.197
     - 14.296
     - 10.911
   * - scan out
     - shift
     - 7,365.715
     - 7,468.308
     - 7,527.137
     - 124.706
     - 81.249
     - 56.867
   * - resets
     - shift
     - 39.324
     - 250.069
     - 363.330
     - 76.579
     - 48.594
     - 25.479

Power
~~~~~

handoff_power.py reads the sign-off run's power figures, its power report of
each instance and the power that its IR-drop analysis gave each instance on
both rails. It fails unless the sign-off total equals the instances' sum plus
3 mW for each SRAM, its own breakdown gives the same split, and the drop
analysis gave each SRAM its pin power plus 3 mW.

.. list-table:: Power on the workload at TT, functional mode (sign-off run of full run 8)
   :header-rows: 1

   * - Part
     - mW
   * - clock network
     - 19.31
   * - registers
     - 15.93
   * - other logic
     - 21.53
   * - cells other than the SRAMs
     - 56.77
   * - SRAMs, pin power of their view (8)
     - 22.72
   * - SRAMs at the specification's 3 mW each
     - 24.00
   * - block, each SRAM once at its view's pin power
     - 79.49
   * - block, each SRAM once at 3 mW
     - 80.77
   * - drop analysis and sign-off power_mw (SRAMs counted twice)
     - 103.49
   * - leakage, within each total
     - 1.15

The total with each SRAM once at 3 mW, 80.77 mW, is the block's power for
planning. The drop analysis used 103.49 mW, the sign-off ``power_mw``, in
which each SRAM counts at 5.83 to 5.85 mW. Its worst drop was 1.60%.

Run time and memory
~~~~~~~~~~~~~~~~~~~

Every session runs on one thread under a time-out (HANDOFF_TIMEOUT, 1800 s),
three at a time (HANDOFF_SESSIONS). The run took 1,927 s. The flat timing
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
     - 12
     - 0.91
   * - model written, SS, TT, FF
     - 97 to 125
     - 1.80 to 1.85
   * - constraints written, func and shift
     - 195 to 233
     - 1.84 to 1.90
   * - flat timing, func
     - 947 to 1,008
     - 1.67 to 1.72
   * - flat timing, shift
     - 247 to 263
     - 1.61 to 1.66
   * - model in the wrapper, written and corrected
     - 5
     - 0.28

Three sessions at a time needed at most 5.7 GB, the sum of the three
largest peaks. The 19 views hold 877 MB.

Every session of a minute or more took 20 to 67% longer than in full run 7's
hand-off (1,484 s in all), at the same peak memory. A ``signoff run
--release`` on the same build wrote its files from 07:08 to 07:39 UTC, beside
almost the whole target (07:08 to 07:40), so these times are not the target's
time on a free machine.

Refused inputs
~~~~~~~~~~~~~~

``make handoff-bad`` gives the checks of a finished hand-off the cases of
tests/cases/handoff and requires each to fail with its own message. It passed
in 250 s, and each case was refused with the message below.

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
     - power power_mw 103.491 is not the instances' 76.650 mW plus 7 x 3.0 mW

The release 1.0 cases (a missing database, 5_route.odb in place of
6_final.odb, a time-out of 3 s, an abstract without the M8 step, and a SPEF
without one loaded net) were refused then and were not given again. The code
that refuses them has not changed.

Full run 7 against full run 8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The written models' errors hardly move with the layout, because they come
from the derates that ``write_timing_model`` leaves out and from its single
clock-to-output table. Per corner and kind of arc the largest optimism moved
by 0.9 ps at most, and the reset arcs by 1.2 ps. After correction both runs
leave at most 0.15 ps.

.. list-table:: Largest optimism of the models against the flat block, ps (at 5 fF, except the last row)
   :header-rows: 1

   * - Arcs
     - SS, run 7
     - SS, run 8
     - TT, run 7
     - TT, run 8
     - FF, run 7
     - FF, run 8
   * - setup, inputs, written
     - 42.8
     - 41.9
     - 31.5
     - 30.9
     - 25.2
     - 24.8
   * - setup, inputs, corrected
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - hold, inputs, written
     - 39.9
     - 40.0
     - 30.9
     - 30.9
     - 25.7
     - 25.7
   * - hold, inputs, corrected
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - clock-to-output, late, written
     - 31.2
     - 31.2
     - 23.6
     - 23.6
     - 18.9
     - 18.9
   * - clock-to-output, late, corrected
     - 0.10
     - 0.06
     - 0.07
     - 0.06
     - 0.08
     - 0.08
   * - clock-to-output, early, written
     - 77.6
     - 77.5
     - 56.5
     - 56.6
     - 44.9
     - 45.0
   * - clock-to-output, early, corrected
     - 0.03
     - 0.03
     - 0.03
     - 0.02
     - 0.02
     - 0.02
   * - resets, written
     - 449.4
     - 450.6
     - 350.4
     - 351.2
     - 294.0
     - 294.5
   * - any arc at any load, corrected
     - 0.14
     - 0.14
     - 0.15
     - 0.14
     - 0.13
     - 0.14

Under the stand-alone constraints every port path that the sign-off run
reports kept its slack within the target's 0.01 ps in both runs, and the worst
slack of each port group lay within 0.002 ps of sign-off's in full run 7 and
within 0.001 ps in full run 8. The slack itself follows the layout. The
reference inputs gained 9.2 ps of setup at SS, the scan inputs lost 10.7 ps of
hold at SS and 10.2 ps at FF, and the resets in shift lost 40.5 ps of setup at
SS. No row of the power table moved by more than 0.01 mW.

.. list-table:: Other figures of the two hand-offs
   :header-rows: 1

   * - Figure
     - Full run 7
     - Full run 8
   * - port paths timed again, functional mode, each corner
     - 431
     - 431
   * - port paths timed again, shift mode
     - 2,130 to 2,289
     - 2,171 to 2,289
   * - largest difference from sign-off's port slack, ps
     - 0.002
     - 0.001
   * - worst port setup slack, reference in, functional, SS, ps
     - 24.134
     - 33.304
   * - worst port hold slack, scan in, SS and FF, ps
     - 29.875 and 21.137
     - 19.197 and 10.911
   * - worst port setup slack, resets, shift, SS, ps
     - 79.864
     - 39.324
   * - power, each SRAM once at 3 mW, mW
     - 80.76
     - 80.77
   * - power of the drop analysis and ``power_mw``, mW
     - 103.48
     - 103.49
   * - ``make handoff``, s
     - 1,484
     - 1,927
   * - ``make handoff-bad``, s, and inputs refused
     - 197, 4 of 4
     - 250, 4 of 4

Not checked
~~~~~~~~~~~

- The models' setup and hold constraints are single values at the slew of a
  ``BUFx2_ASAP7_75t_R`` driver. A top that drives a pin otherwise was not
  timed against the flat block.
- The instance derate of 1.0 was tried by hand on one arc of full run 7's
  release 1.0 SS model, not on the corrected models, not on full run 8 and
  not in another tool.
- The models' clock tree latency (``min_clock_tree_path``,
  ``max_clock_tree_path``) is as written, without the derates.
- The shift mode has no timing model, and its constraints were checked for
  port slack alone.
- Full run 8's GDS and netlists were not read in KLayout or OpenSTA outside
  the target. Only the LEF, equal to full run 7's, carries release 1.0's
  check of the abstract.
- No top read the views: the LEF was not placed or routed, and the models and
  constraints were not read by a tool other than OpenSTA.
- The LEF carries no antenna values. The GDS labels the supplies on M9 only.
- Nothing in the views proves that the SPEF came from the sign-off run. The
  check accepts any SPEF that covers the netlist, and the equality with the
  sign-off run's parasitics above was found with ``cmp`` outside the target.
- The run times above were taken on a shared machine.

Full run 9
----------

The hand-off of full run 9, the closing run of release 1.2, was built by
``make signoff`` in a clone of commit 9c808ac with an empty build folder. The
clone was made at commit ea4f30f and brought to 9c808ac before its ECO stage
ran, and the two commits differ in no input of an earlier stage. The hand-off
scripts, flow/handoff.mk and the cases of tests/cases/handoff are those of
commit fac35d4, which wrote full run 8's views. The sign-off run of the build
gave SIGNOFF PASS with 28 checks.

Release 1.2 changed the flow from the tree stage on: hold repair to the margin
table's targets, scan chains stitched again in the tree's order, a lighter
leaf level of the clock tree, a global-route setup target under its check
margin, and an ECO stage that times both modes and sizes up the driver of a
net whose pins stay over the slew limit (run records Release 1.2 trials from
full run 8's placement and ECO trial 8: slew violations that the extraction
shows). Its routed layout, its extraction and therefore its netlists, SPEF,
models and constraints differ from full run 8's.

``make signoff`` ran the target and its bad inputs with the default folders.
These lines are from the run's own log and from
build/signoff_full/handoff.log:

.. code-block:: text

   signoff: handoff: PASS in 1409 s
   signoff: handoff-bad-input: PASS in 188 s
   handoff: build/flow/results/asap7/gokyo_clic/base/6_final.odb, its GDS and constraints as read by the sign-off run in build/signoff/gokyo_clic (verdict PASS)
   handoff: passed, 19 views in build/handoff in 1409 s

Every figure below is a line of build/signoff_full/handoff.log or
handoff-bad-input.log, except the byte comparisons, made with ``cmp`` after
the run, the models' pin capacitance, read from the Liberty files, and the
figures that the text gives as full run 8's, which come from the section
above.

Views
~~~~~

The target wrote the 19 views of full run 8's table. The GDS equals
6_final.gds, gokyo_clic.v equals the flow's 6_final.v, and each SPEF equals
the sign-off run's parasitics/CORNER.spef, byte for byte. The six copies of
the sequential libraries equal the sign-off run's liberty/opt files.

The LEF is not byte for byte full run 8's. The two files differ in the seven
obstructions on M1 to M7 alone, whose lower edge lies 0.031 um above the die's
lower edge instead of 0.139 um. The pins, the supply shapes and the size are
unchanged, and every signal pin and both rails' M8 and M9 straps were compared
after the run with the pin tables of the integration notes and match them.
The cause of the lower edge was not traced.

The physical netlist holds 296,264 instances (300,555 in full run 8). The
model sessions found no driver without a wire, where full run 8's found 1,439
at each corner. Those were the tree builder's dummy loads, which the lighter
leaves of release 1.2 remove.

Timing models against the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target measured and corrected the models as the section on full run 8
describes. The largest optimism left was 0.14 ps at SS, TT and FF, each time
the early clock-to-output of ``cl_data[47]`` at a port load of 46.08 fF, as
in full run 8. Each corner had 2,056 arc figures. The models' output pins add
at most 2.43 fF to the port load (2.64 fF in full run 8).

The tables give each port group's worst figure, in the form of full run 8's.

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
     - 236.2
     - 209.5
     - 236.2
     - 28.5
     - 0.00
   * - uplink in
     - setup
     - -108.0
     - -134.6
     - -108.0
     - 26.7
     - 0.00
   * - reference in
     - hold
     - 347.6
     - 313.2
     - 347.6
     - 36.9
     - 0.00
   * - reference in
     - setup
     - -37.5
     - -78.0
     - -37.5
     - 41.7
     - 0.00
   * - scan in
     - hold
     - 355.5
     - 322.6
     - 355.5
     - 44.2
     - 0.00
   * - scan in
     - setup
     - -56.5
     - -97.5
     - -56.4
     - 41.3
     - 0.00
   * - resets
     - setup
     - 192.3
     - -154.6
     - 192.3
     - 436.8
     - 0.00
   * - cleaned out
     - clock-to-output, early
     - 422.9
     - 471.6
     - 422.9
     - 57.7
     - 0.03
   * - cleaned out
     - clock-to-output, late
     - 548.8
     - 530.5
     - 548.8
     - 18.3
     - 0.02
   * - reference ready out
     - clock-to-output, early
     - 550.3
     - 615.0
     - 550.3
     - 69.2
     - -0.02
   * - reference ready out
     - clock-to-output, late
     - 646.1
     - 625.4
     - 646.1
     - 23.3
     - 0.03
   * - status out
     - clock-to-output, early
     - 540.7
     - 601.4
     - 540.7
     - 67.6
     - 0.00
   * - status out
     - clock-to-output, late
     - 657.7
     - 636.3
     - 657.7
     - 24.5
     - 0.05
   * - scan out
     - clock-to-output, early
     - 555.8
     - 615.5
     - 555.8
     - 76.9
     - 0.02
   * - scan out
     - clock-to-output, late
     - 810.2
     - 782.1
     - 810.2
     - 30.7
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
     - 200.1
     - 180.9
     - 200.1
     - 20.4
     - 0.00
   * - uplink in
     - setup
     - -103.3
     - -122.9
     - -103.3
     - 19.6
     - 0.00
   * - reference in
     - hold
     - 282.7
     - 257.6
     - 282.7
     - 26.6
     - 0.00
   * - reference in
     - setup
     - -66.2
     - -95.9
     - -66.2
     - 30.5
     - 0.00
   * - scan in
     - hold
     - 278.4
     - 254.1
     - 278.4
     - 33.9
     - 0.00
   * - scan in
     - setup
     - -24.2
     - -56.5
     - -24.1
     - 32.3
     - 0.00
   * - resets
     - setup
     - 128.7
     - -138.1
     - 128.7
     - 337.1
     - 0.00
   * - cleaned out
     - clock-to-output, early
     - 318.8
     - 354.2
     - 318.8
     - 41.2
     - 0.02
   * - cleaned out
     - clock-to-output, late
     - 404.9
     - 391.5
     - 404.9
     - 13.9
     - 0.01
   * - reference ready out
     - clock-to-output, early
     - 414.4
     - 461.9
     - 414.4
     - 49.5
     - -0.02
   * - reference ready out
     - clock-to-output, late
     - 482.2
     - 465.7
     - 482.2
     - 17.8
     - 0.02
   * - status out
     - clock-to-output, early
     - 407.7
     - 452.5
     - 407.6
     - 48.6
     - 0.00
   * - status out
     - clock-to-output, late
     - 490.5
     - 473.4
     - 490.5
     - 18.4
     - 0.06
   * - scan out
     - clock-to-output, early
     - 415.4
     - 459.3
     - 415.4
     - 54.6
     - 0.02
   * - scan out
     - clock-to-output, late
     - 600.6
     - 577.5
     - 600.7
     - 23.1
     - 0.00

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
     - 176.7
     - 161.8
     - 176.7
     - 16.0
     - 0.00
   * - uplink in
     - setup
     - -98.9
     - -114.3
     - -98.9
     - 15.4
     - 0.00
   * - reference in
     - hold
     - 245.4
     - 225.9
     - 245.4
     - 20.7
     - 0.00
   * - reference in
     - setup
     - -76.3
     - -100.6
     - -76.3
     - 24.3
     - 0.00
   * - scan in
     - hold
     - 235.4
     - 216.4
     - 235.4
     - 27.9
     - 0.00
   * - scan in
     - setup
     - -13.2
     - -40.3
     - -13.2
     - 27.2
     - 0.00
   * - resets
     - setup
     - 94.6
     - -124.2
     - 94.6
     - 280.3
     - 0.00
   * - cleaned out
     - clock-to-output, early
     - 258.0
     - 286.8
     - 258.0
     - 32.0
     - 0.02
   * - cleaned out
     - clock-to-output, late
     - 322.4
     - 311.8
     - 322.4
     - 10.9
     - 0.01
   * - reference ready out
     - clock-to-output, early
     - 336.9
     - 374.6
     - 336.8
     - 38.2
     - -0.02
   * - reference ready out
     - clock-to-output, late
     - 389.2
     - 375.3
     - 389.2
     - 14.4
     - 0.03
   * - status out
     - clock-to-output, early
     - 331.5
     - 367.2
     - 331.4
     - 37.6
     - 0.00
   * - status out
     - clock-to-output, late
     - 395.1
     - 380.8
     - 395.1
     - 14.8
     - 0.05
   * - scan out
     - clock-to-output, early
     - 334.9
     - 369.8
     - 334.9
     - 42.7
     - 0.02
   * - scan out
     - clock-to-output, late
     - 481.1
     - 462.7
     - 481.1
     - 18.4
     - 0.00

The written models were 15 to 42 ps optimistic in setup, 16 to 44 ps in hold
and 11 to 31 ps in the late clock-to-output, the largest at SS. Their single
clock-to-output table was 32 to 77 ps later than the block's earliest output
change. The reset arcs moved by 280.3 to 436.8 ps. After correction every arc
at 5 fF lies between 0.02 ps pessimistic and 0.06 ps optimistic against the
flat block.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

handoff_sdc.tcl wrote the six files as for full run 8, each with 24 port
delays at the clock ports.

.. list-table:: Reference registers, ps after the edge at the clock pin, both modes
   :header-rows: 1

   * - Clock
     - Corner
     - Register
     - Late
     - Early
   * - ``fe_clk``
     - SS
     - ``u_uplink_fifo/storage[6][3]$_SDFFCE_PN0P_``
     - 351.657
     - 303.949
   * - ``core_clk``
     - SS
     - ``u_front/u_tracker/effect_bias[0]$_SDFF_PP0_``
     - 475.902
     - 413.773
   * - ``fe_clk``
     - TT
     - ``u_uplink_fifo/storage[7][57]$_SDFFCE_PN0P_``
     - 272.903
     - 236.570
   * - ``core_clk``
     - TT
     - ``g_slice[3].u_slice/u_fir/job_taps[9]$_DFF_P_``
     - 367.875
     - 318.668
   * - ``fe_clk``
     - FF
     - ``u_uplink_fifo/storage[1][56]$_SDFFCE_PN0P_``
     - 227.726
     - 197.841
   * - ``core_clk``
     - FF
     - ``g_slice[0].u_slice/u_port/buffer_word[2]$_DFF_P_``
     - 305.308
     - 265.558

Both modes name the same register at each corner. Every register differs
from full run 8's. The means over the registers are 6.4 to 7.9 ps earlier on
``fe_clk`` and 11.6 to 12.5 ps earlier on ``core_clk`` than in full run 8
(``core_clk`` at SS, 444.838 ps against 456.411 ps).

handoff_timing.tcl timed again 431 port paths of the sign-off run in the
functional mode at SS and 432 at TT and FF, and 2,140 to 2,236 in shift. Every
slack lay within the target's 0.01 ps of sign-off's, and the worst slacks of
the groups in the log differ from sign-off's by 0.001 ps at most.

.. list-table:: Worst port slack under the hand-off constraints, ps (the sign-off figure agrees within 0.001 ps)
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
     - 919.746
     - 993.807
     - 1,034.540
     - 59.765
     - 28.440
     - 13.134
   * - reference in
     - functional
     - 31.621
     - 168.344
     - 241.012
     - 58.211
     - 27.953
     - 12.162
   * - scan in
     - functional
     - 50.548
     - 126.275
     - 177.875
     - 50.305
     - 29.630
     - 13.497
   * - resets
     - functional
     - 331.809
     - 503.405
     - 600.128
     - not checked
     - not checked
     - not checked
   * - cleaned out
     - functional
     - 856.277
     - 921.425
     - 958.767
     - 110.964
     - 74.249
     - 52.178
   * - reference ready out
     - functional
     - 299.795
     - 355.643
     - 386.058
     - 128.539
     - 87.726
     - 63.314
   * - status out
     - functional
     - 288.164
     - 347.393
     - 380.164
     - 118.969
     - 80.988
     - 57.898
   * - scan out
     - functional
     - 135.706
     - 237.229
     - 294.199
     - 134.019
     - 88.739
     - 61.304
   * - scan in
     - shift
     - 7,280.548
     - 7,356.274
     - 7,407.876
     - 50.305
     - 29.630
     - 13.497
   * - scan out
     - shift
     - 7,260.480
     - 7,388.688
     - 7,461.375
     - 134.019
     - 88.739
     - 61.304
   * - resets
     - shift
     - 66.136
     - 280.711
     - 400.279
     - 64.006
     - 32.358
     - 16.896

Power
~~~~~

handoff_power.py passed its three checks. The eight SRAMs have 2.83 to 2.85 mW
of pin power each on the workload, as in full run 8.

.. list-table:: Power on the workload at TT, functional mode (sign-off run of full run 9)
   :header-rows: 1

   * - Part
     - mW
   * - clock network
     - 10.93
   * - registers
     - 15.96
   * - other logic
     - 21.05
   * - cells other than the SRAMs
     - 47.94
   * - SRAMs, pin power of their view (8)
     - 22.72
   * - SRAMs at the specification's 3 mW each
     - 24.00
   * - block, each SRAM once at its view's pin power
     - 70.66
   * - block, each SRAM once at 3 mW
     - 71.94
   * - drop analysis and sign-off power_mw (SRAMs counted twice)
     - 94.66
   * - leakage, within each total
     - 1.13

The total with each SRAM once at 3 mW, 71.94 mW, is the block's power for
planning. The drop analysis used 94.66 mW, the sign-off ``power_mw``, in
which each SRAM counts at 5.83 to 5.85 mW. Its worst drop was 1.60%.

Run time and memory
~~~~~~~~~~~~~~~~~~~

The sessions ran as in full run 8, one thread each and three at a time. The
run took 1,409 s.

.. list-table:: Sessions of the hand-off
   :header-rows: 1

   * - Session
     - Time, s
     - Peak memory, GB
   * - netlists
     - 5
     - 0.71
   * - abstract
     - 11
     - 0.99
   * - model written, SS, TT, FF
     - 72 to 74
     - 1.74 to 1.79
   * - constraints written, func and shift
     - 144 to 156
     - 1.78 to 1.83
   * - flat timing, func
     - 711 to 745
     - 1.61 to 1.66
   * - flat timing, shift
     - 181 to 195
     - 1.56 to 1.60
   * - model in the wrapper, written and corrected
     - 4
     - 0.28

Three sessions at a time needed at most 5.5 GB, the sum of the three largest
peaks. The 19 views hold 841 MB.

Every session of a minute or more took 20 to 42% less time than in full run
8's hand-off, at 0.05 to 0.06 GB less peak memory. Full run 8's times were
taken beside a ``signoff run --release`` on the same build, and both runs
shared the machine with other work, so the difference does not measure the
target.

Refused inputs
~~~~~~~~~~~~~~

``make handoff-bad`` passed in 188 s, and each case was refused with the
message below.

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
     - power power_mw 94.661 is not the instances' 67.820 mW plus 7 x 3.0 mW

Full run 8 against full run 9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The written models' errors again hardly moved with the layout. Per corner and
kind of arc the largest optimism moved by 4.2 ps at most (the hold of the scan
inputs at SS, 40.0 against 44.2 ps), and the reset arcs' optimism fell by
13.8 to 14.2 ps.
After correction both runs leave at most 0.14 ps.

.. list-table:: Largest optimism of the models against the flat block, ps (at 5 fF, except the last row)
   :header-rows: 1

   * - Arcs
     - SS, run 8
     - SS, run 9
     - TT, run 8
     - TT, run 9
     - FF, run 8
     - FF, run 9
   * - setup, inputs, written
     - 41.9
     - 41.7
     - 30.9
     - 32.3
     - 24.8
     - 27.2
   * - setup, inputs, corrected
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - hold, inputs, written
     - 40.0
     - 44.2
     - 30.9
     - 33.9
     - 25.7
     - 27.9
   * - hold, inputs, corrected
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - clock-to-output, late, written
     - 31.2
     - 30.7
     - 23.6
     - 23.1
     - 18.9
     - 18.4
   * - clock-to-output, late, corrected
     - 0.06
     - 0.05
     - 0.06
     - 0.06
     - 0.08
     - 0.05
   * - clock-to-output, early, written
     - 77.5
     - 76.9
     - 56.6
     - 54.6
     - 45.0
     - 42.7
   * - clock-to-output, early, corrected
     - 0.03
     - 0.03
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - resets, written
     - 450.6
     - 436.8
     - 351.2
     - 337.1
     - 294.5
     - 280.3
   * - any arc at any load, corrected
     - 0.14
     - 0.14
     - 0.14
     - 0.14
     - 0.14
     - 0.14

The port slack follows the layout. Every group meets its budget in both runs.
The scan ports' paths run to the first flop of each chain and from the last
one, which the new scan order moved. The scan inputs lost 60.7 ps of setup at
SS in the functional mode and gained 31.1 ps of hold at SS, and the scan
outputs lost 105.2 ps of setup at SS in shift. The resets in shift gained
26.8 ps of setup at SS, and the uplink inputs lost 17.9 ps of hold at SS and
5.0 ps at FF. The reference inputs, the least setup margin of the functional
mode in both runs, lost 1.7 ps at SS.

.. list-table:: Worst port slack at sign-off, ps
   :header-rows: 1

   * - Ports
     - Mode
     - Check
     - SS, run 8
     - SS, run 9
     - FF, run 8
     - FF, run 9
   * - uplink in
     - functional
     - setup
     - 917.3
     - 919.7
     - 1,032.4
     - 1,034.5
   * - uplink in
     - functional
     - hold
     - 77.6
     - 59.8
     - 18.2
     - 13.1
   * - reference in
     - functional
     - setup
     - 33.3
     - 31.6
     - 240.4
     - 241.0
   * - reference in
     - functional
     - hold
     - 71.8
     - 58.2
     - 12.6
     - 12.2
   * - scan in
     - functional
     - setup
     - 111.2
     - 50.5
     - 205.7
     - 177.9
   * - scan in
     - functional
     - hold
     - 19.2
     - 50.3
     - 10.9
     - 13.5
   * - resets
     - functional
     - setup
     - 285.3
     - 331.8
     - 570.8
     - 600.1
   * - cleaned out
     - functional
     - setup
     - 863.9
     - 856.3
     - 962.7
     - 958.8
   * - cleaned out
     - functional
     - hold
     - 101.2
     - 111.0
     - 47.2
     - 52.2
   * - reference ready out
     - functional
     - setup
     - 296.9
     - 299.8
     - 383.3
     - 386.1
   * - reference ready out
     - functional
     - hold
     - 130.9
     - 128.5
     - 66.6
     - 63.3
   * - status out
     - functional
     - setup
     - 293.4
     - 288.2
     - 378.6
     - 380.2
   * - status out
     - functional
     - hold
     - 112.4
     - 119.0
     - 57.7
     - 57.9
   * - scan out
     - functional
     - setup
     - 135.7
     - 135.7
     - 297.1
     - 294.2
   * - scan out
     - functional
     - hold
     - 124.7
     - 134.0
     - 56.9
     - 61.3
   * - scan in
     - shift
     - setup
     - 7,263.9
     - 7,280.5
     - 7,403.1
     - 7,407.9
   * - scan in
     - shift
     - hold
     - 19.2
     - 50.3
     - 10.9
     - 13.5
   * - scan out
     - shift
     - setup
     - 7,365.7
     - 7,260.5
     - 7,527.1
     - 7,461.4
   * - scan out
     - shift
     - hold
     - 124.7
     - 134.0
     - 56.9
     - 61.3
   * - resets
     - shift
     - setup
     - 39.3
     - 66.1
     - 363.3
     - 400.3
   * - resets
     - shift
     - hold
     - 76.6
     - 64.0
     - 25.5
     - 16.9

The clock network's power fell by 8.38 mW and the other logic's by 0.48 mW,
and the block's total with each SRAM once at 3 mW by 8.83 mW.

.. list-table:: Power on the workload at TT, functional mode, mW
   :header-rows: 1

   * - Part
     - Full run 8
     - Full run 9
   * - clock network
     - 19.31
     - 10.93
   * - registers
     - 15.93
     - 15.96
   * - other logic
     - 21.53
     - 21.05
   * - cells other than the SRAMs
     - 56.77
     - 47.94
   * - SRAMs, pin power of their view (8)
     - 22.72
     - 22.72
   * - SRAMs at the specification's 3 mW each
     - 24.00
     - 24.00
   * - block, each SRAM once at its view's pin power
     - 79.49
     - 70.66
   * - block, each SRAM once at 3 mW
     - 80.77
     - 71.94
   * - drop analysis and sign-off power_mw (SRAMs counted twice)
     - 103.49
     - 94.66
   * - leakage, within each total
     - 1.15
     - 1.13

.. list-table:: Other figures of the two hand-offs
   :header-rows: 1

   * - Figure
     - Full run 8
     - Full run 9
   * - port paths timed again, functional mode, each corner
     - 431
     - 431 to 432
   * - port paths timed again, shift mode
     - 2,171 to 2,289
     - 2,140 to 2,236
   * - largest difference from sign-off's port slack, ps
     - 0.001
     - 0.001
   * - drivers without a wire in each model session
     - 1,439
     - 0
   * - instances in the physical netlist
     - 300,555
     - 296,264
   * - ``make handoff``, s
     - 1,927
     - 1,409
   * - ``make handoff-bad``, s, and inputs refused
     - 250, 4 of 4
     - 188, 4 of 4

Not checked
~~~~~~~~~~~

- Everything that the section on full run 8 lists as not checked still holds
  for full run 9: the models at another input slew, the instance derate, the
  models' clock tree latency, the shift mode's lack of a model, a top reading
  the views, antenna values, the GDS supply labels and the SPEF's provenance.
- Full run 9's LEF, GDS and netlists were not read in KLayout or OpenSTA
  outside the target. The LEF is no longer the file that release 1.0's check
  of the abstract in KLayout read, so that check does not cover it.
- The cause of the obstructions' new lower edge was not traced.
- The run times above were taken on a shared machine.
