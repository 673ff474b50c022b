{
  "top": "chsim",
  "files": [
    "rtl/chsim_sync.sv",
    "rtl/chsim_reset_sync.sv",
    "rtl/chsim_clock_gate.sv",
    "rtl/chsim_sram_512x32.sv",
    "rtl/chsim_sram_256x32.sv",
    "rtl/chsim_noise.sv",
    "rtl/chsim_profile.sv",
    "rtl/chsim_rotator.sv",
    "rtl/chsim_mac.sv",
    "rtl/chsim_phase.sv",
    "rtl/chsim_tap_seq.sv",
    "rtl/chsim_doppler_filter.sv",
    "rtl/chsim_lane.sv",
    "rtl/chsim_in_port.sv",
    "rtl/chsim_cfg_decoder.sv",
    "rtl/chsim_out_port.sv",
    "rtl/chsim.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.195,
      "target_ns": 12.195
    },
    {
      "port": "clk_stream",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chsim_tb",
    "files": [
      "tb/chsim_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config_order",
      "+test=broken",
      "+test=boundary",
      "+test=doppler",
      "+test=taps",
      "+test=backpressure",
      "+test=reset",
      "+test=reset_sweep",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+1",
      "+test=commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chsim_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/chsim_func.sdc"
    ]
  },
  "goal": {
    "figure": "path_rate_ksps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
