{
  "top": "cabac_enc",
  "files": [
    "rtl/cabac_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/binarizer.sv",
    "rtl/bit_writer.sv",
    "rtl/byte_packer.sv",
    "rtl/clock_gate.sv",
    "rtl/core_access.sv",
    "rtl/sram_256x64.sv",
    "rtl/init_table.sv",
    "rtl/power_ctrl.sv",
    "rtl/log2q.sv",
    "rtl/rate_ctrl.sv",
    "rtl/coder.sv",
    "rtl/ctx_locate.sv",
    "rtl/ctx_init.sv",
    "rtl/sram_128x64.sv",
    "rtl/ctx_store.sv",
    "rtl/flop_fifo.sv",
    "rtl/low_reg.sv",
    "rtl/out_buffer.sv",
    "rtl/engine_backend.sv",
    "rtl/sram_64x64.sv",
    "rtl/se_fifo.sv",
    "rtl/skid_buffer.sv",
    "rtl/slice_engine.sv",
    "rtl/cabac_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cabac_enc_tb",
    "files": [
      "tb/cabac_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=power",
      "+test=row_ends",
      "+test=init_phase",
      "+test=adjacent",
      "+test=axi_phase",
      "+test=rc_rows",
      "+test=idle"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.264 Advanced video coding for generic audiovisual services, clause 9.3 (CABAC)",
      "ITU-T H.265 High efficiency video coding, clause 9.3 (CABAC)",
      "A CABAC codec of H.264/AVC with Secure Arithmetic Coding (SPIE Real-Time Image and Video Processing 2013)"
    ]
  }
}