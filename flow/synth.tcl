# Gokyo-CLIC synthesis

# Keep every register of the RTL as the RTL writes it, so that the netlist's registers pair one to
# one with the RTL's:
#   - no state machine is extracted and re-encoded (the stock script's fsm pass turned two-bit
#     counters and state registers into one-hot ones of four to seven bits);
#   - a register whose output the RTL marks (* keep *) is itself kept, so that equal copies (the
#     slices' reset registers, the decoder's ready copies) are not merged into one.
# The stock script calls synth three times (Yosys's synth, reached by this procedure of the same
# name ahead of the interpreter's fallback to Yosys commands); each call gets -nofsm, and the first, which runs up to
# the fine stage, stops after the coarse stage's first step to mark the kept registers.
proc synth {args} {
  set run [lsearch -exact $args -run]
  if {$run >= 0 && [lindex $args [expr {$run + 1}]] eq ":fine"} {
    set rest [lreplace $args $run [expr {$run + 1}]]
    yosys synth -nofsm {*}$rest -run begin:coarse
    yosys proc
    yosys setattr -set keep 1 {a:keep} {w:*} %i {%ci1:+$dff,$adff[Q]} {t:$dff} {t:$adff} %u %i
    yosys tee -o $::env(REPORTS_DIR)/synth_kept_registers.txt select -list {t:$dff} {t:$adff} %u {a:keep} %i
    yosys synth -nofsm {*}$rest -run coarse:fine
  } else {
    yosys synth -nofsm {*}$args
  }
}

# Run the stock script
source $::env(SCRIPTS_DIR)/synth.tcl

# Refuse latches and flops that have no scan twin, since the floorplan stage swaps every flop for a scan flop
select -assert-none t:DFFHQx4_ASAP7_75t_* t:DFFLQx4_ASAP7_75t_* t:DFFASRHQNx1_ASAP7_75t_* t:DHLx*_ASAP7_75t_* t:DLLx*_ASAP7_75t_*

# Count cells by module, for sizing the units
tee -q -o $::env(REPORTS_DIR)/synth_units.txt stat -top $::env(DESIGN_NAME)
