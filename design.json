{
  "top": "mailbox_engine",
  "files": [
    "rtl/mailbox_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/coherent_port.sv",
    "rtl/command_port.sv",
    "rtl/connection_table.sv",
    "rtl/engine_control.sv",
    "rtl/line_buffer.sv",
    "rtl/line_table.sv",
    "rtl/line_tracker.sv",
    "rtl/mailbox_engine.sv",
    "rtl/priority_encoder.sv",
    "rtl/register_file.sv",
    "rtl/request_path.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/response_parser.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/stream_receive.sv",
    "rtl/stream_transmit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mailbox_engine_tb",
    "files": [
      "tb/mailbox_tb_types.sv",
      "tb/bench_random.sv",
      "tb/mailbox_model.sv",
      "tb/coherence_agent.sv",
      "tb/host_cores.sv",
      "tb/stream_transport.sv",
      "tb/register_master.sv",
      "tb/mailbox_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core,counters_reset",
      "+test=reset_cfg,command_reset",
      "+test=backpressure",
      "+test=errors,record_read,hold_limit_change",
      "+test=responses,readback_order,transmit_order",
      "+test=races,table_race",
      "+test=startup",
      "+test=protocol",
      "+test=mixed +seed=7",
      "+test=tracker",
      "+test=reset_pulse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mailbox_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "OCP2XI Bridge: An OCP to AXI Protocol Bridge",
      "AXI2OCP Bridge Design and Verification"
    ]
  }
}
