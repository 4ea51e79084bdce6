# -----------------------------------------------------------------------------
# eri_slice.toml
# Sign-off configuration of the slice partition
# -----------------------------------------------------------------------------

include = "signoff/eri_slice.limits.toml"
design  = "designs/eri_slice.json"

[files]
synth = "build/eri_slice/1_synth.v"
odb   = "build/eri_slice/7_final.odb"
gds   = "build/eri_slice/7_final.gds"

# -----------------------------------------------------------------------------
# macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eri_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "bypass"
sdc  = ["constraints/eri_slice.sdc"]
vars = { SDC_MODE = "bypass" }

[[mode]]
name = "shift"
sdc  = ["constraints/eri_slice.sdc"]
vars = { SDC_MODE = "shift" }

# -----------------------------------------------------------------------------
# port budgets
# -----------------------------------------------------------------------------

# Each side of a link keeps 40% of the period, so an input arrives and an
# output is required 60% of the period after the mean clock edge.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# -----------------------------------------------------------------------------
# scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, scan muxes and chains are added on the database after synthesis"

# -----------------------------------------------------------------------------
# coverage bench
# -----------------------------------------------------------------------------

# The coverage bench of the top, with the spine around the slice as in the
# design's own bench. Its special values reach slice 0 one job at a time.
[[extra_bench]]
top      = "eri_cluster_cov_tb"
files    = [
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
  "tests/coverage/eri_cluster_cov_tb.sv",
]
plusargs = ["+test=special +period_ns=10", "+test=registers +period_ns=10", "+test=stall +period_ns=10",
            "+test=reset_overlap +period_ns=10"]

# -----------------------------------------------------------------------------
# coverage exclusions
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "eri_slice_lane"
text   = ["if (early && time_count == early_time) begin"]
reason = "early is set only with three FMA units and FMA_UNITS is 1, so the early read of lane 2 never happens; the exclusion must go if FMA_UNITS becomes 3"

[[coverage.exclude]]
module = "eri_slice_prod"
text   = ["candidate_offset == 10'd0 && queue_valid == 2'b11"]
reason = "eri_dispatch gives a slice a third job only after the collector has published the last value of the oldest one, which has by then left the drain queue, so no last quartet starts with both queue slots full"
