{
  "top": "fecrx",
  "files": [
    "rtl/common/fecrx_clock_gate.v",
    "rtl/common/fecrx_clock_mux.v",
    "rtl/common/fecrx_reset_sync.v",
    "rtl/common/fecrx_sync.v",
    "rtl/lanes/fecrx_eb_store.v",
    "rtl/lanes/fecrx_err_counter.v",
    "rtl/lanes/fecrx_keystream.v",
    "rtl/lanes/fecrx_lane_align.v",
    "rtl/lanes/fecrx_lane_core.v",
    "rtl/lanes/fecrx_lane_rx.v",
    "rtl/lanes/fecrx_lanes.v",
    "rtl/lanes/fecrx_lanes_regs.v",
    "rtl/top/deskew_ram.v",
    "rtl/top/fecrx.v",
    "rtl/top/fecrx_decoder.v",
    "rtl/top/fecrx_deskew_writer.v",
    "rtl/top/fecrx_flit.v",
    "rtl/top/fecrx_gf_cmul.v",
    "rtl/top/fecrx_gf_inv.v",
    "rtl/top/fecrx_gf_mul.v",
    "rtl/top/fecrx_gf_square.v",
    "rtl/top/fecrx_lane_column.v",
    "rtl/top/fecrx_lane_map.v",
    "rtl/top/fecrx_parity_column.v",
    "rtl/top/fecrx_read_control.v",
    "rtl/top/fecrx_read_group.v",
    "rtl/top/fecrx_regs.v",
    "rtl/top/fecrx_solver.v",
    "rtl/top/fecrx_syndrome_group.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rxclk_0",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_1",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_2",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_3",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_4",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_5",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_6",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_7",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_8",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_9",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_10",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_11",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_12",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_13",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_14",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_15",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_16",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_17",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_18",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_19",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_20",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_21",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_22",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_23",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_24",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_25",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_26",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_27",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_28",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_29",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_30",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_31",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_32",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_33",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_34",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "rxclk_35",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_8",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_9",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_10",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_11",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_12",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_13",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_14",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_15",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_16",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_17",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_18",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_19",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_20",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_21",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_22",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_23",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_24",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_25",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_26",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_27",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_28",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_29",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_30",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_31",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_32",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_33",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_34",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_35",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fecrx_tb",
    "files": [
      "rtl/models/fakeregfile_32x46.v",
      "model/fecrx_model_pkg.sv",
      "tb/fecrx_tb_pkg.sv",
      "tb/fecrx_tb_cfg.sv",
      "tb/fecrx_tb_if.sv",
      "tb/fecrx_tb_lane.sv",
      "tb/fecrx_tb_noc.sv",
      "tb/fecrx_tb_test.sv",
      "tb/fecrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=erase_parity +seed=2",
      "+test=erase_boundary +seed=3",
      "+test=errors +seed=4",
      "+test=fifth_mark +seed=5",
      "+test=mark_clear +seed=6",
      "+test=clock_stop +seed=7",
      "+test=skew +seed=8",
      "+test=lane_reset +seed=9",
      "+test=resets +seed=10",
      "+test=collisions +seed=11",
      "+test=lane_slots +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fecrx_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fecrx_lanes"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fecrx.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
