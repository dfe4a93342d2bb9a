source flow/setup.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, sparse M5 and M6 straps, and a mesh on M7 to M9. M8 and M9 carry only power,
# and the block's supply pins are its M9 straps. M8 runs at its smallest pitch for 1.6 um straps
# (5.6 um), so that a VDD and a VSS strap cross every macro, the 6 um tall tracker banks too.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
# Straps 1.6 um wide on M8 and M9 must stand 1.0 um apart by the wide-metal spacing table.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins run along M4. A regfile draws 1 to 7 mW in 6 by 17 um, so each macro gets
# its own stack of straps up to the M8 mesh: dense M5 straps cross every pin, M6 straps every
# 1.35 um keep the thin M5 runs short, and M7 straps every 2.16 um carry the current to M8. With the
# M7 straps of the core grid alone (10.8 um pitch), a narrow macro reached M7 through a single M6
# strap, and the static drop at the request FIFO's regfile was 18.5% (runs/power_grid.rst). The
# halo is narrower than the row cut, so the core straps still reach the rails beside the macro.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.32 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

check_supplies

write_db $build_dir/2_power.odb
