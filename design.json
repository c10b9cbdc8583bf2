{
  "top": "ulfe",
  "files": [
    "rtl/ulfe_sync.sv",
    "rtl/ulfe_reset_sync.sv",
    "rtl/ulfe_clock_gate.sv",
    "rtl/ulfe_sram_256x256.sv",
    "rtl/ulfe_sram_256x128.sv",
    "rtl/ulfe_regfile_128x64.sv",
    "rtl/ulfe_twiddle_rom.sv",
    "rtl/ulfe_regs_ahb.sv",
    "rtl/ulfe_regs_core.sv",
    "rtl/ulfe_regs.sv",
    "rtl/ulfe_input.sv",
    "rtl/ulfe_fft_arbiter.sv",
    "rtl/ulfe_fft_butterfly.sv",
    "rtl/ulfe_fft_twiddle_table.sv",
    "rtl/ulfe_fft_twiddle.sv",
    "rtl/ulfe_fft_reg_stage.sv",
    "rtl/ulfe_fft_sram_stage.sv",
    "rtl/ulfe_fft.sv",
    "rtl/ulfe_phase_comp.sv",
    "rtl/ulfe_bfp.sv",
    "rtl/ulfe_reorder.sv",
    "rtl/ulfe_section_fifo.sv",
    "rtl/ulfe_section_walk.sv",
    "rtl/ulfe_section_issue.sv",
    "rtl/ulfe_section.sv",
    "rtl/ulfe_packer.sv",
    "rtl/ulfe_prach_cmul.sv",
    "rtl/ulfe_prach_branch.sv",
    "rtl/ulfe_prach_fft.sv",
    "rtl/ulfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ulfe_tb",
    "files": [
      "tb/ulfe_tb.sv",
      "tb/ulfe_tb_axis_monitor.sv",
      "tb/ulfe_tb_ahb_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=strobes",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=ahb",
      "+test=overrun",
      "+test=backpressure",
      "+test=fullscale",
      "+test=prach",
      "+test=wrap",
      "+test=bursts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ulfe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ulfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}