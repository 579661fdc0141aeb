{
  "top": "micromesh_bounds",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/input_unit.sv",
    "rtl/block_queue.sv",
    "rtl/record_queue.sv",
    "rtl/displacement_decoder.sv",
    "rtl/minmax_tree.sv",
    "rtl/node_reduction.sv",
    "rtl/node_scheduler.sv",
    "rtl/front_end.sv",
    "rtl/float_pack.sv",
    "rtl/addend_align.sv",
    "rtl/rounding_adder.sv",
    "rtl/midpoint_adder.sv",
    "rtl/direction_sum.sv",
    "rtl/lane_multiply_add.sv",
    "rtl/offset_multiply_add.sv",
    "rtl/corner_generator.sv",
    "rtl/offset_unit.sv",
    "rtl/expansion_lane.sv",
    "rtl/box_reducer.sv",
    "rtl/node_arithmetic.sv",
    "rtl/output_unit.sv",
    "rtl/core_regs.sv",
    "rtl/apb_regs.sv",
    "rtl/micromesh_bounds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "micromesh_bounds_tb",
    "files": [
      "build/bench/src/tb/micromesh_bounds_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=directed",
      "+test=latency",
      "+test=backpressure",
      "+test=malformed",
      "+test=modes",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweep",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/micromesh_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "triangle_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
