# -----------------------------------------------------------------------------
# settings.tcl
# Floorplan, scan and placement settings of the slice
# -----------------------------------------------------------------------------

# outline
set core_utilization     0.53
set core_aspect          1.167
set core_margin          2.16

# macros
set macro_halo           2.0
set bank_channel         8.0
set accumulator_channel  10.0
set bank_master          fakeram_256x64
set accumulator_master   fakeregfile_128x64

# pins
set pin_edge             west
set pin_layer            M4
set signal_top_layer     M5
set supply_top_layer     M6

# scan
set scan_chains          4
set scan_clock           core_clk
set scan_enable          scan_en
set scan_column          10.0
set sync_first_stages    {*stage1*}

# placement
set place_density        0.60
