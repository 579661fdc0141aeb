{
  "top": "micromesh_bounds",
  "files": [
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_64x256.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/input_unit.sv",
    "build/eco/src/rtl/block_queue.sv",
    "build/eco/src/rtl/record_queue.sv",
    "build/eco/src/rtl/displacement_decoder.sv",
    "build/eco/src/rtl/minmax_tree.sv",
    "build/eco/src/rtl/node_reduction.sv",
    "build/eco/src/rtl/node_scheduler.sv",
    "build/eco/src/rtl/front_end.sv",
    "build/eco/src/rtl/float_pack.sv",
    "build/eco/src/rtl/addend_align.sv",
    "build/eco/src/rtl/rounding_adder.sv",
    "build/eco/src/rtl/midpoint_adder.sv",
    "build/eco/src/rtl/direction_sum.sv",
    "build/eco/src/rtl/lane_multiply_add.sv",
    "build/eco/src/rtl/offset_multiply_add.sv",
    "build/eco/src/rtl/corner_generator.sv",
    "build/eco/src/rtl/offset_unit.sv",
    "build/eco/src/rtl/expansion_lane.sv",
    "build/eco/src/rtl/box_reducer.sv",
    "build/eco/src/rtl/node_arithmetic.sv",
    "build/eco/src/rtl/output_unit.sv",
    "build/eco/src/rtl/core_regs.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/micromesh_bounds.sv"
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
      "build/eco/src/tb/micromesh_bounds_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/micromesh_model.py",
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
