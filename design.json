{
  "top": "dunker_rm",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/macro_clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sig_hash.sv",
    "rtl/exp_ingress.sv",
    "rtl/pending_queue.sv",
    "rtl/window_loader.sv",
    "rtl/slot_pool.sv",
    "rtl/rsp_ingress.sv",
    "rtl/match_window.sv",
    "rtl/window_refill.sv",
    "rtl/payload_store.sv",
    "rtl/record_compare.sv",
    "rtl/reporter.sv",
    "rtl/event_log.sv",
    "rtl/reg_front.sv",
    "rtl/reg_cdc.sv",
    "rtl/csr.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/dunker_rm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dunker_rm_tb",
    "files": [
      "tb/dunker_rm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lossy",
      "+test=queue_full",
      "+test=directed",
      "+test=backpressure",
      "+test=resets",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_payload_store.u_lane3,17,5,1",
      "+test=mbist_fault +sram_fault=u_event_log,200,40,0",
      "+test=mbist_fault +sram_fault=u_pending_queue.u_lane7,100,63,0",
      "+test=load_half"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dunker_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow_1g.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
