{
  "top": "lomnica_clu",
  "files": [
    "rtl/clu_pkg.sv",
    "rtl/clu_sync.sv",
    "rtl/clu_reset_sync.sv",
    "rtl/clu_reset_tree.sv",
    "rtl/clu_clock_gate.sv",
    "rtl/clu_macro_clock_gate.sv",
    "rtl/clu_fifo.sv",
    "rtl/clu_queue_ram.sv",
    "rtl/clu_map_ram.sv",
    "rtl/clu_link_input.sv",
    "rtl/clu_merge_node.sv",
    "rtl/clu_merge_tree.sv",
    "rtl/clu_distributor.sv",
    "rtl/clu_reader.sv",
    "rtl/clu_cell.sv",
    "rtl/clu_row.sv",
    "rtl/clu_result_bank.sv",
    "rtl/clu_splitter.sv",
    "rtl/clu_averager.sv",
    "rtl/clu_collector.sv",
    "rtl/clu_apb_bridge.sv",
    "rtl/clu_regs.sv",
    "rtl/lomnica_clu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "pclk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lomnica_clu_tb",
    "files": ["model/clu_model.sv", "tb/lomnica_clu_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=real_rate",
      "+test=stalls +seed=1",
      "+test=apb",
      "+test=late_hits",
      "+test=errors",
      "+test=silence",
      "+test=backlog",
      "+test=map_traffic",
      "+test=overflow",
      "+test=reset_clk",
      "+test=reset_pclk +then=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clu_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
