{
  "top": "fec_decoder",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/iteration/access_start_pkg.sv",
    "rtl/iteration/gf_pkg.sv",
    "rtl/iteration/access_table.sv",
    "rtl/iteration/codeword_assembly.sv",
    "rtl/iteration/codeword_decoder.sv",
    "rtl/iteration/cubic_root_table.sv",
    "rtl/iteration/flip_locator.sv",
    "rtl/iteration/flip_queue.sv",
    "rtl/iteration/key_equation_solver.sv",
    "rtl/iteration/log_table.sv",
    "rtl/iteration/norm_power_table.sv",
    "rtl/iteration/output_register.sv",
    "rtl/iteration/recent_read_table.sv",
    "rtl/iteration/root_engine.sv",
    "rtl/iteration/sram_256x64.sv",
    "rtl/iteration/sram_ring.sv",
    "rtl/iteration/stream_registers.sv",
    "rtl/iteration/syndrome_accumulator.sv",
    "rtl/iteration/syndrome_bank.sv",
    "rtl/iteration/upper_power_table.sv",
    "rtl/iteration/write_back.sv",
    "rtl/top/bit_sync.sv",
    "rtl/top/config_handler.sv",
    "rtl/top/iteration_counters.sv",
    "rtl/top/output_stage.sv",
    "rtl/top/regfile_128x64.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/row_ingress.sv",
    "rtl/top/rx_fifo.sv",
    "rtl/top/saturating_counter.sv",
    "rtl/top/spine_stage.sv",
    "rtl/iteration/fec_iteration.sv",
    "rtl/top/fec_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_decoder_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/fec_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 230,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=review",
      "+test=core_reset",
      "+test=reset_config",
      "+test=registers",
      "+test=read_drops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fec_iteration"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/decoder/config.mk",
    "sdc": [
      "constraints/fec_decoder.func.sdc"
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
