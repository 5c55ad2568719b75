{
  "top": "lectoure_dfts",
  "files": [
    "rtl/dfts_tables_pkg.sv",
    "rtl/dfts_pkg.sv",
    "rtl/dfts_sync.sv",
    "rtl/dfts_reset_sync.sv",
    "rtl/dfts_clock_gate.sv",
    "rtl/dfts_sram_512x32.sv",
    "rtl/dfts_sram_256x32.sv",
    "rtl/dfts_butterfly.sv",
    "rtl/dfts_twiddle.sv",
    "rtl/dfts_twiddle_mult.sv",
    "rtl/dfts_agu.sv",
    "rtl/dfts_ctrl.sv",
    "rtl/dfts_xbar.sv",
    "rtl/dfts_bank_port.sv",
    "rtl/dfts_input.sv",
    "rtl/dfts_mapper.sv",
    "rtl/dfts_output.sv",
    "rtl/dfts_regs.sv",
    "rtl/dfts_map_port.sv",
    "rtl/lectoure_dfts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axi_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lectoure_dfts_tb",
    "files": [
      "tb/dfts_tb_pkg.sv",
      "tb/dfts_tb_model_pkg.sv",
      "tb/dfts_tb_source.sv",
      "tb/dfts_tb_sink.sv",
      "tb/dfts_tb_axi.sv",
      "tb/lectoure_dfts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=sizes",
      "+test=clusters",
      "+test=stalls +seed=3",
      "+test=pageflip",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=5",
      "+test=regs +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dfts_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
