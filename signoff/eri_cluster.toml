# -----------------------------------------------------------------------------
# eri_cluster.toml
# Sign-off configuration of the cluster top level
# -----------------------------------------------------------------------------

include = ["signoff/eri_cluster.limits.toml", "signoff/eri_cluster_bumps.toml"]
design  = "design.json"

[files]
synth = "build/eri_cluster/1_synth.v"
odb   = "build/eri_cluster/7_final.odb"
gds   = "build/eri_cluster/7_final.gds"

# -----------------------------------------------------------------------------
# macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "eri_pll"
lef   = "build/views/eri_pll.lef"
lib   = { slow = "build/views/eri_pll_ss.lib", typical = "build/views/eri_pll_tt.lib", fast = "build/views/eri_pll_ff.lib" }
model = ["models/eri_pll.sv"]

[[macro]]
name   = "eri_slice"
lef    = "build/eri_slice/eri_slice.lef"
gds    = "build/eri_slice/7_final.gds"
lib    = { slow = "build/eri_slice/eri_slice_ss.lib", typical = "build/eri_slice/eri_slice_tt.lib", fast = "build/eri_slice/eri_slice_ff.lib" }
report = "build/signoff/eri_slice/report.json"

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# memories inside the slices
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
sdc  = ["constraints/eri_cluster.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "bypass"
sdc  = ["constraints/eri_cluster.sdc"]
vars = { SDC_MODE = "bypass" }

[[mode]]
name = "shift"
sdc  = ["constraints/eri_cluster.sdc"]
vars = { SDC_MODE = "shift" }

# -----------------------------------------------------------------------------
# scan
# -----------------------------------------------------------------------------

# The slices bring their own chains. The spine's flops become scan flops or
# get a scan mux on the database, and its four chains are stitched there
# from scan_in[19:16] to scan_out[19:16].
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]",
          "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage  = "layout"
reason = "spine scan flops, scan muxes and chains are added on the database after synthesis"

# -----------------------------------------------------------------------------
# port budgets
# -----------------------------------------------------------------------------

# The limits budget the scan ports in shift only. They are held to the same
# half period in the other modes, where the chains still drive scan_out.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "bypass"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# -----------------------------------------------------------------------------
# crossings
# -----------------------------------------------------------------------------

# In test mode every reset synchroniser is held released, and the resets
# then reach their registers through plain gates.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "noc_rst_n", "apb_presetn"]
reason = "reset synchronisers are bypassed by test_mode during shift"

[[crossing]]
scheme = "reset"
modes  = ["func", "bypass"]
from   = ["noc_rst_n", "apb_presetn", "u_clocks.sequence_run"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchroniser"

# Single-bit status, request and acknowledge signals and the Gray and
# toggle words of the crossings, each into a two-stage synchroniser.
[[crossing]]
scheme   = "synchroniser"
from     = [
  "core_rst_n",
  "apb_presetn",
  "pll_bypass",
  "pll_lock",
  "u_clocks.u_core_reset.stage2",
  "u_apb.apb_up",
  "u_apb.core_request",
  "u_apb.ref_request",
  "u_apb.u_core.ack",
  "u_apb.u_core.core_up",
  "u_pll_ctrl.ack",
  "u_noc_in.core_up",
  "u_noc_in.noc_up",
  "u_noc_in.core_toggle",
  "u_noc_in.noc_toggle",
  "u_noc_in.return_toggle",
  "u_noc_out.core_up",
  "u_noc_out.noc_up",
  "u_noc_out.clear_request",
  "u_noc_out.clear_ack",
  "u_noc_out.read_gray",
  "u_noc_out.write_gray",
]
gated_by = ["test_mode"]
reason   = "two-stage synchronisers; the Gray pointers and toggle words change one bit per transfer"

# -----------------------------------------------------------------------------
# coverage bench
# -----------------------------------------------------------------------------

# Special values, table patches, every register, odd resets and a closed
# outbound port, checked against the model's vectors in tests/coverage/cases.
[[extra_bench]]
top      = "eri_cluster_cov_tb"
files    = [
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
plusargs = ["+test=special", "+test=registers", "+test=stall", "+test=reset_overlap"]

# -----------------------------------------------------------------------------
# coverage exclusions
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "eri_apb_core"
text   = ["default: read_data <= '0;"]
reason = "eri_apb_regs loads the command address only when it toggles a request, and toggles the next one only after the core side has answered or gone down, so every access the core side serves holds one of the seven status and counter addresses or a SCALE address"

[[coverage.exclude]]
module = "eri_slice_lane"
text   = ["if (early && time_count == early_time) begin"]
reason = "early is set only with three FMA units and FMA_UNITS is 1, so the early read of lane 2 never happens; the exclusion must go if FMA_UNITS becomes 3"

[[coverage.exclude]]
module = "eri_slice_prod"
text   = ["candidate_offset == 10'd0 && queue_valid == 2'b11"]
reason = "eri_dispatch gives a slice a third job only after the collector has published the last value of the oldest one, which has by then left the drain queue, so no last quartet starts with both queue slots full"
