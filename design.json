{
  "top": "canalo_sch",
  "files": [
    "rtl/bank_channel.sv",
    "rtl/bitmap_bank.sv",
    "rtl/cal_bank.sv",
    "rtl/canalo_sch.sv",
    "rtl/clock_gate.sv",
    "rtl/counters.sv",
    "rtl/csr.sv",
    "rtl/east_port.sv",
    "rtl/enq_pipe.sv",
    "rtl/link_bank.sv",
    "rtl/link_channel.sv",
    "rtl/pop_pipe.sv",
    "rtl/rej_queue.sv",
    "rtl/req_queue.sv",
    "rtl/reset_pipe.sv",
    "rtl/ring_node.sv",
    "rtl/slot_port.sv",
    "rtl/sram_bitmap.sv",
    "rtl/sram_cal.sv",
    "rtl/sram_link.sv",
    "rtl/sram_reject.sv",
    "rtl/summary_sel.sv",
    "rtl/sync_2ff.sv",
    "rtl/west_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "canalo_sch_tb",
    "files": [
      "tb/canalo_sch_tb_pkg.sv",
      "tb/canalo_sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=limits",
      "+test=wrap",
      "+test=same_bucket",
      "+test=collide",
      "+test=sparse",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/canalo_sch_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}