{
  "top": "rlm_top",
  "files": [
    "rtl/common/rlm_pkg.sv",
    "rtl/sky130/rlm_sram_512x32_1p.sv",
    "rtl/sky130/rlm_sram_512x32_2p.sv",
    "rtl/sky130/rlm_sram_256x32_1p.sv",
    "rtl/sky130/rlm_clock_gate.sv",
    "rtl/sky130/rlm_clock_mux.sv",
    "rtl/common/rlm_synchronizer.sv",
    "rtl/common/rlm_reset_synchronizer.sv",
    "rtl/common/rlm_pixel_pipe.sv",
    "rtl/common/rlm_ahb_bridge.sv",
    "rtl/common/rlm_register_file.sv",
    "rtl/common/rlm_element_loader.sv",
    "rtl/common/rlm_row_sequencer.sv",
    "rtl/common/rlm_control.sv",
    "rtl/common/rlm_row_writer.sv",
    "rtl/common/rlm_row_banks.sv",
    "rtl/common/rlm_read_crossbar.sv",
    "rtl/common/rlm_leaf.sv",
    "rtl/common/rlm_merge_node.sv",
    "rtl/common/rlm_merge_tree.sv",
    "rtl/common/rlm_coalescer.sv",
    "rtl/common/rlm_output_buffer.sv",
    "rtl/common/rlm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rlm_tb",
    "files": [
      "model/rlm_model.sv",
      "tb/rlm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=random +seed=3",
      "+test=equal_starts +seed=4",
      "+test=splits +seed=5",
      "+test=frames +seed=6",
      "+test=rate3 +seed=7",
      "+test=dense_malformed +seed=8",
      "+test=core_reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=fabric_reset +seed=10",
      "+test=both_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=registers +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rlm_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": null,
  "goal": {
    "figure": "bench_candidates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
