{
  "top": "catfish_ixm",
  "files": [
    "rtl/ixm_pkg.sv",
    "rtl/ixm_clock_gate.sv",
    "rtl/ixm_sync.sv",
    "rtl/ixm_reset_sync.sv",
    "rtl/ixm_sram_256x128.sv",
    "rtl/ixm_sram_128x64.sv",
    "rtl/ixm_cdc_handshake.sv",
    "rtl/ixm_ahb_regs.sv",
    "rtl/ixm_row_input.sv",
    "rtl/ixm_pass_through.sv",
    "rtl/ixm_key_extract.sv",
    "rtl/ixm_entry_build.sv",
    "rtl/ixm_sort4.sv",
    "rtl/ixm_run_buffer.sv",
    "rtl/ixm_merge_leaf.sv",
    "rtl/ixm_merge_node.sv",
    "rtl/ixm_merge_tree.sv",
    "rtl/ixm_filter_build.sv",
    "rtl/ixm_release.sv",
    "rtl/ixm_index_out.sv",
    "rtl/catfish_ixm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_resetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "catfish_ixm_tb",
    "files": ["tb/catfish_ixm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lag +lag_pct=300 +seed=2",
      "+test=orders +seed=3",
      "+test=orders +seed=4 +pri_stall=30 +pri_hold=6",
      "+test=orders +seed=5 +idx_stall=2 +idx_hold=300",
      "+test=orders +seed=6 +pri_stall=10 +pri_hold=200 +idx_stall=25 +idx_hold=8 +row_gap=20",
      "+test=short_runs +seed=7 +lag_pct=250",
      "+test=close +seed=8",
      "+test=errors +seed=9",
      "+test=resets +seed=10",
      "+test=config +seed=11 +pri_stall=40 +pri_hold=30",
      "+test=smoke +seed=12 +pri_stall=20 +pri_hold=4 +idx_stall=20 +idx_hold=40 +row_gap=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ixm_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/catfish_ixm.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
