# =============================================================================
# pdn.tcl
# Top power grid, M7 straps down to the partitions
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# M6 matches the partition's grid, so the top's M6 straps in the channels line
# up with the partition's and the link wires run straight between them. M5 and
# M7 are dense enough that every channel between two partitions holds a pair
# of each, since its rows have no other way up.
define_pdn_grid -name core -voltage_domains CORE -pins M8

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 5.4 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated M6 to M7 via arrays stand 34 nm apart, under the 45 nm that
# the V6 spacing rule asks for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# -----------------------------------------------------------------------------
# Bump rows
# -----------------------------------------------------------------------------

# Two bump rows at 50 um, centred on the strip. Each carries a VDD and a VSS
# strap on M8 under its bumps, which join every M7 strap along the strip. The
# M9 segments under the bumps come with the bump array.
set die      [[ord::get_db_block] getDieArea]
set core     [[ord::get_db_block] getCoreArea]
set middle   [ord::dbu_to_microns [expr { ([$die yMin] + [$die yMax]) / 2 - [$core yMin] }]]
set m8_width 1.6
set m8_space 2.0
set m8_first [expr { $middle - 25.0 - ($m8_width + $m8_space) / 2 }]

add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_space -pitch 50.0 -offset $m8_first \
  -starts_with POWER

add_pdn_connect -grid core -layers {M7 M8}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -grid_over_boundary \
  -halo 0.1

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# -----------------------------------------------------------------------------
# Partition grids
# -----------------------------------------------------------------------------

# The partition's supply pins are its M6 straps. M7 straps cross them and
# drop onto every one, and meet the core's M8 straps, which run on over the
# partitions.
define_pdn_grid -name partition -macro -cells {fogbank_part} -voltage_domains CORE \
  -grid_over_boundary -halo 0.1

add_pdn_stripe -grid partition -layer M7 -width 0.288 -spacing 0.288 -pitch 5.4 -offset 1.0

add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}
