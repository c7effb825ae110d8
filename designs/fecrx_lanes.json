{
  "top": "fecrx_lanes",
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
    "rtl/lanes/fecrx_lanes_regs.v"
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
    }
  ],
  "bench": {
    "top": "fecrx_tb",
    "files": [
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
      "rtl/top/fecrx_syndrome_group.v",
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
    ],
    "instance": "dut.u_lanes_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/fecrx_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fecrx_lanes.func.sdc"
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
