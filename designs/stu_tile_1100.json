{
  "top": "stu_tile",
  "files": [
    "rtl/stu_clock_gate.sv",
    "rtl/stu_lane.sv",
    "rtl/stu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "stu_tb",
    "files": [
      "rtl/stu_sync.sv",
      "rtl/stu_wgt_sram.sv",
      "rtl/stu_act_sram.sv",
      "rtl/stu_ingress.sv",
      "rtl/stu_act_buffer.sv",
      "rtl/stu_weight_store.sv",
      "rtl/stu_feeder.sv",
      "rtl/stu_drain.sv",
      "rtl/stu_apb_regs.sv",
      "rtl/stu_cdc.sv",
      "rtl/stu_control.sv",
      "rtl/stu_top.sv",
      "tb/stu_fp_pkg.sv",
      "tb/stu_model_pkg.sv",
      "tb/stu_bench_if.sv",
      "tb/stu_bench_pkg.sv",
      "tb/stu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_corners.hex",
      "tests/cases/arith_cases.txt"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=slices",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_cdc",
      "+test=modes",
      "+test=apb",
      "+test=fp",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/stu_tile_1100.cfg.tcl",
    "sdc": [
      "constraints/stu_tile_1100.func.sdc"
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
