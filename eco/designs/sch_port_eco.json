{
  "top": "sch_port",
  "files": [
    "build/eco/src/rtl/common/sch_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/clock_mux.sv",
    "build/eco/src/rtl/common/sync_bit.sv",
    "build/eco/src/rtl/common/sync_reset.sv",
    "build/eco/src/rtl/port/port_candidate.sv",
    "build/eco/src/rtl/port/port_control.sv",
    "build/eco/src/rtl/port/port_divider.sv",
    "build/eco/src/rtl/port/port_event_queue.sv",
    "build/eco/src/rtl/port/port_gate_engine.sv",
    "build/eco/src/rtl/port/port_gcl_arbiter.sv",
    "build/eco/src/rtl/port/port_head_table.sv",
    "build/eco/src/rtl/port/port_lookahead.sv",
    "build/eco/src/rtl/port/port_ogt.sv",
    "build/eco/src/rtl/port/port_projection.sv",
    "build/eco/src/rtl/port/port_registers.sv",
    "build/eco/src/rtl/port/port_request_input.sv",
    "build/eco/src/rtl/port/port_reset_control.sv",
    "build/eco/src/rtl/port/port_ring_node.sv",
    "build/eco/src/rtl/port/port_sched_loop.sv",
    "build/eco/src/rtl/port/port_shaper.sv",
    "build/eco/src/rtl/port/port_status_fifo.sv",
    "build/eco/src/rtl/port/sch_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "port_clk",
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
      "build/eco/src/rtl/common/sram_gate_list.sv",
      "build/eco/src/rtl/common/sram_stream.sv",
      "build/eco/src/rtl/top/sch_top.sv",
      "build/eco/src/rtl/top/top_crossbar.sv",
      "build/eco/src/rtl/top/top_gate_memory.sv",
      "build/eco/src/rtl/top/top_grant_output.sv",
      "build/eco/src/rtl/top/top_intake.sv",
      "build/eco/src/rtl/top/top_lookup.sv",
      "build/eco/src/rtl/top/top_ring_node.sv",
      "build/eco/src/rtl/top/top_time.sv",
      "build/eco/src/tb/mac_model.sv",
      "build/eco/src/tb/ring_host.sv",
      "build/eco/src/tb/sch_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
    ],
    "instance": "dut.u_port_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/sch_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sch_port/config.mk",
    "sdc": [
      "constraints/sch_port.flow.sdc"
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
