{
  "top": "sch_top",
  "files": [
    "rtl/common/sch_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sram_gate_list.sv",
    "rtl/common/sram_stream.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_reset.sv",
    "rtl/port/port_candidate.sv",
    "rtl/port/port_control.sv",
    "rtl/port/port_divider.sv",
    "rtl/port/port_event_queue.sv",
    "rtl/port/port_gate_engine.sv",
    "rtl/port/port_gcl_arbiter.sv",
    "rtl/port/port_head_table.sv",
    "rtl/port/port_lookahead.sv",
    "rtl/port/port_ogt.sv",
    "rtl/port/port_projection.sv",
    "rtl/port/port_registers.sv",
    "rtl/port/port_request_input.sv",
    "rtl/port/port_reset_control.sv",
    "rtl/port/port_ring_node.sv",
    "rtl/port/port_sched_loop.sv",
    "rtl/port/port_shaper.sv",
    "rtl/port/port_status_fifo.sv",
    "rtl/port/sch_port.sv",
    "rtl/top/sch_top.sv",
    "rtl/top/top_crossbar.sv",
    "rtl/top/top_gate_memory.sv",
    "rtl/top/top_grant_output.sv",
    "rtl/top/top_intake.sv",
    "rtl/top/top_lookup.sv",
    "rtl/top/top_ring_node.sv",
    "rtl/top/top_time.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "port_clk[0]",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "port_clk[1]",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "port_clk[2]",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "port_clk[3]",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "port_clk[4]",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "port_clk[5]",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "port_clk[6]",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "port_clk[7]",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sch_tb",
    "files": [
      "tb/mac_model.sv",
      "tb/ring_host.sv",
      "tb/sch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=priority",
      "+test=shaper",
      "+test=gates",
      "+test=preempt",
      "+test=timestep",
      "+test=listchange",
      "+test=reject",
      "+test=port_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=table"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sch_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "sch_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sch_top/config.mk",
    "sdc": [
      "constraints/sch_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Types of Traffic in AVB 2",
      "Analysis of Ethernet-Switch Traffic Shapers for In-Vehicle Networking Applications"
    ]
  }
}
