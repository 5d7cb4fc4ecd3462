{
  "top": "tlk_linker",
  "files": [
    "rtl/tlk_pkg.sv",
    "rtl/tlk_clock_gate.sv",
    "rtl/tlk_recip_table.sv",
    "rtl/tlk_linker_delay.sv",
    "rtl/tlk_linker_multiplier.sv",
    "rtl/tlk_linker_seed.sv",
    "rtl/tlk_hit_store.sv",
    "rtl/tlk_window_read.sv",
    "rtl/tlk_nearest.sv",
    "rtl/tlk_fit.sv",
    "rtl/tlk_linker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlk_tb",
    "files": [
      "rtl/tlk_sram.sv",
      "rtl/tlk_reset_tree.sv",
      "rtl/tlk_input_stage.sv",
      "rtl/tlk_station.sv",
      "rtl/tlk_seed_queue.sv",
      "rtl/tlk_table_access.sv",
      "rtl/tlk_config_decoder.sv",
      "rtl/tlk_merge_slice.sv",
      "rtl/tlk_merge.sv",
      "rtl/tlk_bist_pipe.sv",
      "rtl/tlk_bist_collar.sv",
      "rtl/tlk_bist_ctrl.sv",
      "rtl/tlk_top.sv",
      "tb/tlk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_linker0",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=boundary",
      "+test=expiry",
      "+test=bubbles",
      "+test=reset,reset_sweep,collisions,reset_mode,abandoned_run",
      "+test=window",
      "+test=overflow",
      "+test=bist",
      "+test=bist_fault +sram_fault=0,3,5,6 +sram_fault_port1=3,6",
      "+test=random",
      "+test=scanmode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tlk_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tlk_linker_func.sdc"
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
