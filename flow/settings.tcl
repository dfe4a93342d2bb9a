set design gather_engine
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)

# LIBRARIES
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# FLOORPLAN
set core_utilisation 0.53
set core_aspect 1.1                 ;# width over height
# The outline was derived at the revision 1.1 freeze by make outline from that RTL's netlist
# (145,702 cells, 20,703 um2 of cells and 6,912 um2 of macros), at 52.99% starting utilisation.
set core_sites 4429                 ;# 239.166 um
set core_rows 807                   ;# 217.890 um
# A trial outline comes in through FLOW_CORE_SITES and FLOW_CORE_ROWS and is built in a folder of
# its own, because the stage stamps do not see the environment.
foreach {name variable} {core_sites FLOW_CORE_SITES core_rows FLOW_CORE_ROWS} {
  if {[info exists ::env($variable)]} {
    if {![string is integer -strict $::env($variable)] || $::env($variable) <= 0} {
      error "$variable is \"$::env($variable)\", not a count"
    }
    set $name $::env($variable)
  }
}
set core_margin 2.16
set site_width 0.054
set row_height 0.27
set macro_pin_pitch 0.048           ;# M4 track pitch, on which every macro pin is centred
set macro_gap 0.432                 ;# between ROB banks that would otherwise abut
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

# CLOCK TREE
set port_buffer BUFx4_ASAP7_75t_SL     ;# clock ports and those under case analysis
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_skew_aim 60               ;# ps, against 80 allowed
set macro_clock_buffer BUFx4_ASAP7_75t_SL
# The slower threshold voltages let a branch on an early trunk net reach a later entry.
set macro_clock_sizes {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set macro_branch_buffer BUFx8_ASAP7_75t_SL
set macro_branch_sizes {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_schedule flow/clock_schedule.csv
set tap_search 150.0                ;# um from a macro clock pin to the trunk net it may hang on
set scan_delay_buffer BUFx2_ASAP7_75t_R
set hold_margin 10                  ;# ps
set setup_margin 20                 ;# ps, kept for the routed wires and the sign-off timer

# ROUTING
set signal_layers M2-M7
set clock_layers M6-M7              ;# trunk nets, which reach no register
set route_time_limit 5400           ;# s of detailed routing
set eco_hold_margin 15              ;# ps, on extracted wires
# Sign-off read shift-mode hold at FF on the FIFO pointer synchronisers 8.8 ps (run B) and 14.8 ps
# (run D) below the flow, whether timed with both corners or alone, so their first stages keep twice
# the ECO's margin.
set shift_hold_margin 30            ;# ps, at FF in shift mode, on extracted wires
set eco_offset_tolerance 5.0        ;# ps between a macro clock pin and its schedule entry

# FILL
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
