{
  "top": "gadolinite",
  "files": [
    "rtl/gadolinite_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/bus_station.sv",
    "rtl/reset_pipeline.sv",
    "rtl/input_port.sv",
    "rtl/output_port.sv",
    "rtl/top_block_counter.sv",
    "rtl/top_word_pipeline.sv",
    "build/eco/numbering/rtl/config_unit.sv",
    "build/eco/numbering/rtl/pass_scheduler.sv",
    "rtl/delay_line.sv",
    "rtl/complex_multiplier.sv",
    "rtl/slice_lanes.sv",
    "rtl/coefficient_bank.sv",
    "rtl/slice_response.sv",
    "rtl/gadolinite_slice.sv",
    "rtl/error_buffer.sv",
    "rtl/gradient_products.sv",
    "rtl/gadolinite_gradient.sv",
    "build/eco/numbering/rtl/gadolinite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gadolinite_tb",
    "files": [
      "tb/gadolinite_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/numbering/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/numbering/tests/cases",
      "+test=adapt_d4 +cases=build/eco/numbering/tests/cases",
      "+test=error_phase +cases=build/eco/numbering/tests/cases",
      "+test=config_pass +cases=build/eco/numbering/tests/cases",
      "+test=reset_mid +cases=build/eco/numbering/tests/cases",
      "+test=malformed +cases=build/eco/numbering/tests/cases",
      "+test=odd_gaps +cases=build/eco/numbering/tests/cases",
      "+test=continuous_errors +cases=build/eco/numbering/tests/cases",
      "+test=continuous_errors_d4 +cases=build/eco/numbering/tests/cases",
      "+test=partition_rotation +cases=build/eco/numbering/tests/cases",
      "+test=freeze +cases=build/eco/numbering/tests/cases",
      "+test=errdrop +cases=build/eco/numbering/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/numbering/model/gadolinite_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "sim/models/fakeram_256x64.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "sim/models/fakeram_256x128.sv"
    },
    {
      "name": "gadolinite_slice"
    },
    {
      "name": "gadolinite_gradient"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gadolinite/config.mk",
    "sdc": [
      "constraints/gadolinite_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
