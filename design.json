{
  "top": "igu_top",
  "files": [
    "rtl/igu_pkg.sv",
    "rtl/igu_clk_gate.sv",
    "rtl/igu_sync.sv",
    "rtl/igu_rst_sync.sv",
    "rtl/igu_sram_128x64.sv",
    "rtl/igu_mbist_collar.sv",
    "rtl/igu_slice_ctrl.sv",
    "rtl/igu_idx_fetch.sv",
    "rtl/igu_idx_queue.sv",
    "rtl/igu_addr_gen.sv",
    "rtl/igu_issue_window.sv",
    "rtl/igu_reorder.sv",
    "rtl/igu_slice.sv",
    "rtl/igu_clk_mux.sv",
    "rtl/igu_clk_div.sv",
    "rtl/igu_csr.sv",
    "rtl/igu_tap.sv",
    "rtl/igu_mbist_ctrl.sv",
    "rtl/igu_idx_arb.sv",
    "rtl/igu_bank_alloc.sv",
    "rtl/igu_req_xbar.sv",
    "rtl/igu_rsp_xbar.sv",
    "rtl/igu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "igu_tb",
    "files": [
      "tb/igu_tb_pkg.sv",
      "tb/igu_axil_master.sv",
      "tb/igu_idx_slave.sv",
      "tb/igu_bank_slaves.sv",
      "tb/igu_elem_sinks.sv",
      "tb/igu_tap_driver.sv",
      "tb/igu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=conflict_free",
      "+test=stalls",
      "+test=backpressure",
      "+test=idx_latency",
      "+test=errors",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=reset_min",
      "+test=joint_reset",
      "+test=bist +macro_fault=2,13,21 +macro_fault_cycles=8000",
      "+test=port_drain"
    ],
    "timescale": "1ns/1ps",
    "seconds": 25
  },
  "spec": "doc/specification.rst",
  "model": "model/igu_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "igu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/igu_top.sdc"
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
