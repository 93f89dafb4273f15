{
  "top": "hollyford_bls",
  "files": ["rtl/hollyford_bls_pkg.sv", "rtl/bls_*.sv", "rtl/hollyford_bls.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10},
    {"port": "tap_tck", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "tap_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hollyford_bls_tb",
    "files": ["tb/hollyford_bls_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=hot_class", "+test=hot_queue,review_nearly_full",
                 "+test=overtake,review_stack_order,review_stack_overtake", "+test=reclaim,review_stamp", "+test=inject,review_severed_tail", "+test=review_sever_select,resets,review_pop_order",
                 "+test=bank_hot", "+test=neighbors,review_flag_list,review_mark_arrival", "+test=ring_mbist,review_mbist_stop",
                 "+test=mbist_fault +bist_fault=g_bank[2].u_ram:1234:17:0,g_bitmap[1].u_ram:5:3:1 +fault_macro=2 +fault_addr=1234 +fault_macro2=9 +fault_addr2=5"]
  },
  "spec": "doc/spec.rst",
  "model": "model/bls_model.py",
  "macros": ["fakeram7_2048x39", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/modes/func.sdc"]},
  "goal": {"figure": "pass_bound", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
