{
  "top": "dptrg_top",
  "files": [
    "rtl/common/*.v",
    "rtl/lane/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "clk_lane",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dptrg_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_both",
      "+test=skew",
      "+test=lanes",
      "+test=compare",
      "+test=parser",
      "+test=aux",
      "+test=capture",
      "+test=bist",
      "+test=align"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/*.sv",
  "macros": [
    "dptrg_lane",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dptrg_top.func.sdc",
      "constraints/dptrg_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
