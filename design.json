{
  "top": "kochia_spl",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/store_queue.sv",
    "rtl/bank_memory.sv",
    "rtl/bank_control.sv",
    "rtl/core_port.sv",
    "rtl/read_return.sv",
    "rtl/read_crossbar.sv",
    "rtl/scratchpad_monitor.sv",
    "rtl/header_ingress.sv",
    "rtl/dispatch_scoreboard.sv",
    "rtl/ring_memory.sv",
    "rtl/event_ring.sv",
    "rtl/tracker_memory.sv",
    "rtl/pull_issue.sv",
    "rtl/payload_engine.sv",
    "rtl/config_field.sv",
    "rtl/config_regs.sv",
    "rtl/snapshot_source.sv",
    "rtl/snapshot_sink.sv",
    "rtl/clock_crossing.sv",
    "rtl/mbist_controller.sv",
    "rtl/kochia_spl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kochia_spl_tb",
    "files": [
      "tb/kochia_spl_tb_pkg.sv",
      "tb/kochia_spl_tests.sv",
      "tb/core_agent.sv",
      "tb/core_handler.sv",
      "tb/header_source.sv",
      "tb/axi_read_subordinate.sv",
      "tb/ahb_manager.sv",
      "tb/kochia_spl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=conflicts",
      "+test=pulls",
      "+test=dispatch",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=bist",
      "+test=bist +inject_tracker_fault +inject_ring_fault",
      "+test=misuse",
      "+test=control_loads"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kochia_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kochia_spl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_header",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Efficient Programmable 10 Gigabit Ethernet Network Interface Card"
    ]
  }
}