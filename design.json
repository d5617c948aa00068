{
  "top": "triangle_setup",
  "files": [
    "rtl/schedule_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_control.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/fp_multiply.sv",
    "rtl/fp_add.sv",
    "rtl/reciprocal.sv",
    "rtl/operand_store.sv",
    "rtl/operand_crossbar.sv",
    "rtl/classifier.sv",
    "rtl/multiply_add_array.sv",
    "rtl/vertex_store.sv",
    "rtl/command_queue.sv",
    "rtl/scheduler.sv",
    "rtl/plane_buffer.sv",
    "rtl/revision.sv",
    "rtl/ring_node.sv",
    "rtl/triangle_setup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "triangle_setup_tb",
    "files": [
      "tb/setup_reference_pkg.sv",
      "tb/triangle_source_pkg.sv",
      "tb/triangle_setup_tb.sv"
    ],
    "inc": [],
    "defines": {
      "REVISION_VALUE": "16'h2100"
    },
    "data": [
      "tests/cases/triangles_workload.hex",
      "tests/cases/triangles_special.hex",
      "tests/cases/triangles_random.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=special",
      "+test=cases",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=config +seed=5",
      "+test=slots",
      "+test=burst",
      "+test=hazard +seed=6",
      "+test=transfer +seed=7",
      "+test=alignment"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/triangle_setup_1200.sdc"
    ]
  },
  "goal": {
    "figure": "multiplier_slots_per_triangle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
