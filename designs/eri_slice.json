{
  "top": "eri_slice",
  "files": [
    "rtl/eri_pkg.sv",
    "rtl/eri_rw_pkg.sv",
    "rtl/eri_acc_ram.sv",
    "rtl/eri_bank_ram.sv",
    "rtl/eri_clock_gate.sv",
    "rtl/eri_fix.sv",
    "rtl/eri_fma.sv",
    "rtl/eri_slice.sv",
    "rtl/eri_slice_acc.sv",
    "rtl/eri_slice_ctrl.sv",
    "rtl/eri_slice_lane.sv",
    "rtl/eri_slice_prod.sv",
    "rtl/eri_slice_qin.sv",
    "rtl/eri_slice_rec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "eri_cluster_tb",
    "files": [
      "rtl/eri_apb_core.sv",
      "rtl/eri_apb_regs.sv",
      "rtl/eri_clock_mux.sv",
      "rtl/eri_clock_reset.sv",
      "rtl/eri_cluster.sv",
      "rtl/eri_collector.sv",
      "rtl/eri_dispatch.sv",
      "rtl/eri_dispatch_header.sv",
      "rtl/eri_dispatch_record.sv",
      "rtl/eri_noc_in.sv",
      "rtl/eri_noc_out.sv",
      "rtl/eri_pll_ctrl.sv",
      "rtl/eri_reset_sync.sv",
      "rtl/eri_rw_const.sv",
      "rtl/eri_rw_engine.sv",
      "rtl/eri_rw_reduce.sv",
      "rtl/eri_rw_rom.sv",
      "rtl/eri_rw_tables.sv",
      "rtl/eri_sync.sv",
      "rtl/eri_table_ram.sv",
      "rtl/eri_xing_ram.sv",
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
    "instance": "dut.u_slice_nw",
    "plusargs": [
      "+test=smoke +period_ns=10",
      "+test=mix +period_ns=10",
      "+test=backpressure +period_ns=10",
      "+test=workload +period_ns=10",
      "+test=core_reset +period_ns=10",
      "+test=noc_reset +period_ns=10",
      "+test=apb_reset +period_ns=10",
      "+test=all_resets +period_ns=10",
      "+test=apb +period_ns=10",
      "+test=table +period_ns=10",
      "+test=long_job +period_ns=10",
      "+test=four_slices +period_ns=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eri_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
