{
  "top": "rpe",
  "files": [
    "rtl/rpe_receive_pkg.sv",
    "rtl/rpe.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_command.sv",
    "rtl/rpe_completion.sv",
    "rtl/rpe_completion_link.sv",
    "rtl/rpe_config.sv",
    "rtl/rpe_credit_counter.sv",
    "rtl/rpe_cts_egress.sv",
    "rtl/rpe_fifo.sv",
    "rtl/rpe_grant_arbiter.sv",
    "rtl/rpe_grant_queue.sv",
    "rtl/rpe_ingress.sv",
    "rtl/rpe_output_queue.sv",
    "rtl/rpe_port_guard.sv",
    "rtl/rpe_put_egress.sv",
    "rtl/rpe_put_segmenter.sv",
    "rtl/rpe_receive_pipe.sv",
    "rtl/rpe_receive_update.sv",
    "rtl/rpe_reset_pipe.sv",
    "rtl/rpe_send_engine.sv",
    "rtl/rpe_send_pipe.sv",
    "rtl/rpe_skid_buffer.sv",
    "rtl/rpe_slot_table.sv",
    "rtl/rpe_small_queue.sv",
    "rtl/rpe_sram_128x64.sv",
    "rtl/rpe_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rpe_tb",
    "files": [
      "model/rpe_model_pkg.sv",
      "tb/rpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=backpressure",
      "+test=errors",
      "+test=receive",
      "+test=send",
      "+test=drr",
      "+test=model",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=xcheck"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rpe_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rpe_func.sdc"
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
