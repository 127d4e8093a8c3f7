{
  "top": "fec_iteration",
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
    "rtl/iteration/fec_iteration.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fec_iteration_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/fec_iteration_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 26,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=gaps",
      "+test=groups",
      "+test=patch",
      "+test=density",
      "+test=framing",
      "+test=reset",
      "+test=locator",
      "+test=interleave",
      "+test=rotation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iteration/config.mk",
    "sdc": [
      "constraints/fec_iteration.func.sdc"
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
