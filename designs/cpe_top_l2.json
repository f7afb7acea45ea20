{
  "top": "cpe_top",
  "files": [
    "build/l2/eco1/src/rtl/cpe_pkg.sv",
    "build/l2/eco1/src/rtl/block_framer.sv",
    "build/l2/eco1/src/rtl/clock_gate.sv",
    "build/l2/eco1/src/rtl/cordic_atan.sv",
    "build/l2/eco1/src/rtl/history_control.sv",
    "build/l2/eco1/src/rtl/lane_history.sv",
    "build/l2/eco1/src/rtl/part_reduce.sv",
    "build/l2/eco1/src/rtl/poly_eval.sv",
    "build/l2/eco1/src/rtl/sram_256x64.sv",
    "build/l2/eco1/src/rtl/cpe_lane.sv",
    "build/l2/eco1/src/rtl/cpe_part.sv",
    "build/l2/eco1/src/rtl/axi_regs.sv",
    "build/l2/eco1/src/rtl/cd_upd_slice.sv",
    "build/l2/eco1/src/rtl/coef_bcast.sv",
    "build/l2/eco1/src/rtl/const_mult.sv",
    "build/l2/eco1/src/rtl/fast_loop.sv",
    "build/l2/eco1/src/rtl/pass_through.sv",
    "build/l2/eco1/src/rtl/reset_ctrl.sv",
    "build/l2/eco1/src/rtl/slow_loop.sv",
    "build/l2/eco1/src/rtl/status_regs.sv",
    "build/l2/eco1/src/rtl/sum_pair.sv",
    "build/l2/eco1/src/rtl/top_combine.sv",
    "build/l2/eco1/src/rtl/top_solve.sv",
    "build/l2/eco1/src/rtl/cpe_top.sv"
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
    },
    {
      "port": "axi_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cpe_tb",
    "files": [
      "build/l2/eco1/src/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/l2/eco1/src/tb/cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_l2"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=tests/cases_l2/workload",
      "+case=tests/cases_l2/dispersion",
      "+case=tests/cases_l2/freq_gaps",
      "+case=tests/cases_l2/history",
      "+case=tests/cases_l2/framing",
      "+case=tests/cases_l2/freeze",
      "+case=tests/cases_l2/settings_mid_block",
      "+test=resets",
      "+test=axi",
      "+test=cd_loop",
      "+test=xcheck",
      "+test=ctrl_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/l2/eco1/src/model/cpe_model.py",
  "macros": [
    "fakeram_256x64",
    "cpe_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cpe_top.func.sdc"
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
