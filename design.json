{
  "top": "mariner_trr",
  "files": [
    "rtl/trr_clock_gate.sv",
    "rtl/trr_reset_pipe.sv",
    "rtl/trr_stall_control.sv",
    "rtl/trr_sram_traj.sv",
    "rtl/trr_sram_kernel.sv",
    "rtl/trr_sram_line.sv",
    "rtl/trr_ref_ingress.sv",
    "rtl/trr_config.sv",
    "rtl/trr_traj_buffer.sv",
    "rtl/trr_splat_unit.sv",
    "rtl/trr_kernel_queue.sv",
    "rtl/trr_kernel_regs.sv",
    "rtl/trr_line_buffer.sv",
    "rtl/trr_vertical_lane.sv",
    "rtl/trr_horizontal_lane.sv",
    "rtl/trr_ref_egress.sv",
    "rtl/mariner_trr.sv"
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
      "tb/mariner_trr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/trr_model.py",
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
