{
  "top": "eri_cluster",
  "files": [
    "rtl/eri_pkg.sv",
    "rtl/eri_rw_pkg.sv",
    "rtl/eri_acc_ram.sv",
    "rtl/eri_apb_core.sv",
    "rtl/eri_apb_regs.sv",
    "rtl/eri_bank_ram.sv",
    "rtl/eri_clock_gate.sv",
    "rtl/eri_clock_mux.sv",
    "rtl/eri_clock_reset.sv",
    "rtl/eri_cluster.sv",
    "rtl/eri_collector.sv",
    "rtl/eri_dispatch.sv",
    "rtl/eri_dispatch_header.sv",
    "rtl/eri_dispatch_record.sv",
    "rtl/eri_fix.sv",
    "rtl/eri_fma.sv",
    "rtl/eri_noc_in.sv",
    "rtl/eri_noc_out.sv",
    "rtl/eri_pll_ctrl.sv",
    "rtl/eri_reset_sync.sv",
    "rtl/eri_rw_const.sv",
    "rtl/eri_rw_engine.sv",
    "rtl/eri_rw_reduce.sv",
    "rtl/eri_rw_rom.sv",
    "rtl/eri_rw_tables.sv",
    "rtl/eri_slice.sv",
    "rtl/eri_slice_acc.sv",
    "rtl/eri_slice_ctrl.sv",
    "rtl/eri_slice_lane.sv",
    "rtl/eri_slice_prod.sv",
    "rtl/eri_slice_qin.sv",
    "rtl/eri_slice_rec.sv",
    "rtl/eri_sync.sv",
    "rtl/eri_table_ram.sv",
    "rtl/eri_xing_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eri_cluster_tb",
    "files": [
      "models/eri_pll.sv",
      "models/fakeram7_256x256.v",
      "models/fakeram_256x64.v",
      "models/fakeregfile_128x64.v",
      "models/fakeregfile_64x64.v",
      "tb/eri_noc_source.sv",
      "tb/eri_result_monitor.sv",
      "tb/eri_apb_master.sv",
      "tb/eri_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=smoke",
      "+test=mix",
      "+test=backpressure",
      "+test=workload",
      "+test=core_reset",
      "+test=noc_reset",
      "+test=apb_reset",
      "+test=all_resets",
      "+test=apb",
      "+test=table",
      "+test=long_job",
      "+test=four_slices"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eri_model.py",
  "macros": [
    "eri_slice",
    "eri_pll",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "integral_roots_per_unit_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
