# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M7 straps
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

# M5 straps every 5.4 um keep the drop beside a heavily loaded clock gate
# within the limit, where 10.8 um gave twice the drop.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.480 -pitch 5.40  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.512 -pitch 10.80 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.60 -offset 3.24

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the V6 cuts 34 nm apart where the rules want 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# M5 straps cross every M4 rail of each SRAM and join the M6 straps above.
# The grid's halo stays inside the row cut, so the core straps still reach
# the rails of the rows beside the macro.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram7_128x64} \
  -voltage_domains CORE -halo {0.5 0.5} -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.480 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.512 -pitch 10.80 -offset 1.08

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
