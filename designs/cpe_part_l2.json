{
  "top": "cpe_part",
  "files": [
    "rtl/cpe_pkg.sv",
    "rtl/block_framer.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic_atan.sv",
    "rtl/history_control.sv",
    "rtl/lane_history.sv",
    "rtl/part_reduce.sv",
    "rtl/poly_eval.sv",
    "rtl/sram_256x64.sv",
    "rtl/cpe_lane.sv",
    "rtl/cpe_part.sv"
  ],
  "inc": [],
  "defines": {
    "CPE_GATED_CLOCKS": "1",
    "CPE_LANES_2": "1"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpe_tb",
    "files": [
      "rtl/axi_regs.sv",
      "rtl/cd_upd_slice.sv",
      "rtl/coef_bcast.sv",
      "rtl/const_mult.sv",
      "rtl/fast_loop.sv",
      "rtl/pass_through.sv",
      "rtl/reset_ctrl.sv",
      "rtl/slow_loop.sv",
      "rtl/status_regs.sv",
      "rtl/sum_pair.sv",
      "rtl/top_combine.sv",
      "rtl/top_solve.sv",
      "rtl/cpe_top.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+case=workload",
      "+case=dispersion",
      "+case=freq_gaps",
      "+case=history",
      "+case=framing",
      "+case=freeze",
      "+case=settings_mid_block",
      "+test=resets",
      "+test=axi",
      "+test=cd_loop",
      "+test=xcheck"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpe_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cpe_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fast_loop_cycles",
    "claimed": 31
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
