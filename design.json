{
  "top": "einj_top",
  "files": [
    "rtl/einj_pkg.sv",
    "rtl/einj_sync2.sv",
    "rtl/einj_reset_sync.sv",
    "rtl/einj_icg.sv",
    "rtl/einj_async_fifo.sv",
    "rtl/einj_sat_counter.sv",
    "rtl/einj_prefix_mod4.sv",
    "rtl/einj_tx_path.sv",
    "rtl/einj_expander.sv",
    "rtl/einj_marker_check.sv",
    "rtl/einj_record_select.sv",
    "rtl/einj_record_pack.sv",
    "rtl/einj_lane_counters.sv",
    "rtl/einj_lane_datapath.sv",
    "rtl/einj_lane_core_if.sv",
    "rtl/einj_lane.sv",
    "rtl/einj_sram_256x32.sv",
    "rtl/einj_sram_256x128.sv",
    "rtl/einj_xorshift.sv",
    "rtl/einj_engine.sv",
    "rtl/einj_record_merge.sv",
    "rtl/einj_acct_lane.sv",
    "rtl/einj_acct_table.sv",
    "rtl/einj_acct_counters.sv",
    "rtl/einj_accounting.sv",
    "rtl/einj_log_lane.sv",
    "rtl/einj_log_builder.sv",
    "rtl/einj_log_port.sv",
    "rtl/einj_log.sv",
    "rtl/einj_gf_mult.sv",
    "rtl/einj_rs_decoder.sv",
    "rtl/einj_rs_audit.sv",
    "rtl/einj_apb.sv",
    "rtl/einj_core_regs.sv",
    "rtl/einj_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk0",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk1",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk2",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk3",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "einj_tb",
    "files": [
      "tb/einj_tb_pkg.sv",
      "tb/einj_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=markers",
      "+test=counters",
      "+test=engine",
      "+test=skew",
      "+test=log",
      "+test=resets +case=alone",
      "+test=resets +case=sweep",
      "+test=resets +case=random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=workload +seed=6",
      "+test=rules"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/einj_model.py",
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": "sim/fakeram7_256x32.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.v"
    },
    {
      "name": "einj_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/einj_top/config.mk",
    "sdc": [
      "constraints/einj_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_word_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
