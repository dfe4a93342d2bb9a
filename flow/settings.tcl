set design gather_engine
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)

# LIBRARIES
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# FLOORPLAN
set core_utilisation 0.53
set core_aspect 1.1                 ;# width over height
set core_margin 2.16
set site_width 0.054
set row_height 0.27
set macro_halo 2.16
set min_row_height 14.0             ;# shorter row areas beside macros lose their taps
set tap_distance 25
set east_band 12.0                  ;# port flops between the regfile column and the east edge
set pin_channel 10.0                ;# room west of a macro for its M4 pins
set pin_keepout 5.0                 ;# soft blockage along a macro's pin edge

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  left   {cmd_* nbr_* core_rst_n}
  right  {mem_* mem_rst_n}
  top    {cfg_* cfg_rst_n}
  bottom {scan_*}
}

# POWER GRID
set power_pin_layer M9

# SCAN
set scan_chains {
  0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk
  6 mem_clk
  7 cfg_clk
}
set scan_masters {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set sync_first_stage {*.meta[[$]*}  ;# first flop of every two-flop synchroniser

# PLACEMENT
set place_density 0.60

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
