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
