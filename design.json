{
  "top": "bolsena_dcr",
  "files": [
    "rtl/dcr_adc_capture.sv",
    "rtl/dcr_chirp_port.sv",
    "rtl/dcr_cic.sv",
    "rtl/dcr_clock_gate.sv",
    "rtl/dcr_clock_mux.sv",
    "rtl/dcr_coef_store.sv",
    "rtl/dcr_cordic.sv",
    "rtl/dcr_fft_link.sv",
    "rtl/dcr_fir.sv",
    "rtl/dcr_history.sv",
    "rtl/dcr_irls.sv",
    "rtl/dcr_irls_divider.sv",
    "rtl/dcr_irls_lane.sv",
    "rtl/dcr_irls_mult.sv",
    "rtl/dcr_irls_pass.sv",
    "rtl/dcr_mixer.sv",
    "rtl/dcr_nco.sv",
    "rtl/dcr_reset_sync.sv",
    "rtl/dcr_ring.sv",
    "rtl/dcr_ring_frame.sv",
    "rtl/dcr_ring_regs.sv",
    "rtl/dcr_sincos_table.sv",
    "rtl/dcr_sram_256x32.sv",
    "rtl/dcr_sram_512x32.sv",
    "rtl/dcr_sync.sv",
    "rtl/bolsena_dcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bolsena_dcr_tb",
    "files": [
      "tb/bolsena_dcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=closed_loop",
      "+test=profiles",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=short_chirps",
      "+test=interruptions",
      "+test=credit_stall",
      "+test=registers",
      "+test=long_chirp"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dcr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
