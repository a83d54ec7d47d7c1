{
  "top": "gokyo_clic",
  "files": [
    "rtl/clic_pkg.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clic_control.sv",
    "rtl/clic_corr_lane.sv",
    "rtl/clic_corr_peak.sv",
    "rtl/clic_correlator.sv",
    "rtl/clic_counter.sv",
    "rtl/clic_crc16.sv",
    "rtl/clic_decoder.sv",
    "rtl/clic_front.sv",
    "rtl/clic_interp.sv",
    "rtl/clic_interp_mac.sv",
    "rtl/clic_issue.sv",
    "rtl/clic_pacer.sv",
    "rtl/clic_pipe.sv",
    "rtl/clic_ring.sv",
    "rtl/clic_slice.sv",
    "rtl/clic_slice_fir.sv",
    "rtl/clic_slice_lms.sv",
    "rtl/clic_slice_multiplier.sv",
    "rtl/clic_slice_port.sv",
    "rtl/clic_slice_saturating_adder.sv",
    "rtl/clic_slice_shifter.sv",
    "rtl/clic_tracker.sv",
    "rtl/clock_gate.sv",
    "rtl/gokyo_clic.sv",
    "rtl/pulse_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_buffer.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fe_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gokyo_clic_tb",
    "files": [
      "tb/gokyo_clic_tb.sv",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/fakeram_256x64.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=search +fe_phase_ps=400",
      "+test=track_wrap +fe_phase_ps=1300",
      "+test=packets +fe_phase_ps=250",
      "+test=deadline +fe_phase_ps=1700",
      "+test=gap +fe_phase_ps=900",
      "+test=timing_lost +fe_phase_ps=600",
      "+test=boundaries",
      "+test=boundaries +fe_phase_ps=1017 +gaps=2",
      "+test=resets_sweep +verilator+rand+reset+2 +verilator+seed+11 +seed=11 +fe_phase_ps=150",
      "+test=resets_enabled +verilator+rand+reset+2 +verilator+seed+23 +seed=23 +fe_phase_ps=1100",
      "+test=resets_sweep +verilator+rand+reset+2 +verilator+seed+37 +seed=37 +fe_phase_ps=1500"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clic_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cleaned_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}