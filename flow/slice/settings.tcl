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

# -----------------------------------------------------------------------------
# clock tree
# -----------------------------------------------------------------------------

set clock_port           core_clk
set clock_wire_layer     M5
# The tree takes SLVT buffers, since the core clock's 595 ps from the PLL
# leaves the slice about 270 ps after the top's trunk, and LVT gave 310.
set clock_root_buffer    BUFx12_ASAP7_75t_SL
set clock_buffers        {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set sram_clock_pins      {fakeram_256x64 {clk} fakeregfile_128x64 {wclk rclk}}
set sram_clock_buffer    BUFx12_ASAP7_75t_SL
set gate_delay_buffer    BUFx2_ASAP7_75t_L
set gate_balance         8
set gate_rounds          6

# timing repair after the tree and at global route, in ps. Hold at FF read
# 6 ps worse on the extracted routes than at global route (4.0 against
# 10.0), so repair at global route keeps that much more.
set setup_margin         0
set hold_margin          10
set route_hold_margin    16

# -----------------------------------------------------------------------------
# routing
# -----------------------------------------------------------------------------

set route_adjustment     0.25
set route_threads        8
set route_iterations     64

# -----------------------------------------------------------------------------
# final
# -----------------------------------------------------------------------------

# one pair a threshold flavour, since a filler must match its neighbours' implant
set filler_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
