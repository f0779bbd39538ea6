{
  "top": "mariner_trr",
  "files": [
    "build/eco/src/rtl/trr_clock_gate.sv",
    "build/eco/src/rtl/trr_reset_pipe.sv",
    "build/eco/src/rtl/trr_stall_control.sv",
    "build/eco/src/rtl/trr_sram_traj.sv",
    "build/eco/src/rtl/trr_sram_kernel.sv",
    "build/eco/src/rtl/trr_sram_line.sv",
    "build/eco/src/rtl/trr_ref_ingress.sv",
    "build/eco/src/rtl/trr_config.sv",
    "build/eco/src/rtl/trr_traj_buffer.sv",
    "build/eco/src/rtl/trr_splat_unit.sv",
    "build/eco/src/rtl/trr_kernel_queue.sv",
    "build/eco/src/rtl/trr_kernel_regs.sv",
    "build/eco/src/rtl/trr_line_buffer.sv",
    "build/eco/src/rtl/trr_vertical_lane.sv",
    "build/eco/src/rtl/trr_horizontal_lane.sv",
    "build/eco/src/rtl/trr_ref_egress.sv",
    "build/eco/src/rtl/mariner_trr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mariner_trr_tb",
    "files": [
      "build/eco/src/tb/mariner_trr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced +seed=1",
      "+test=input_gaps +seed=1",
      "+test=output_stalls +seed=1",
      "+test=output_stalls +seed=2",
      "+test=traj_queue",
      "+test=reset_stall",
      "+test=reset_midline",
      "+test=config +seed=3",
      "+test=arith",
      "+test=history",
      "+test=swaths"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/trr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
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
    "documents": []
  }
}
