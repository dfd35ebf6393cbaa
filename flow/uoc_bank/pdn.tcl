# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Straps are centred on tracks, and pdngen's offset is to the first strap's
# centre line. The M5 pair (VDD, then VSS four tracks to the right) repeats
# every 56 tracks (2.688 um). The SRAMs' M4 rails reach the M6 straps only
# through these straps, and at twice this pitch a tag SRAM had one strap of
# each net and dropped past the bank's 0.8%. One M6 strap sits in the middle
# of each gap between the reserved bands, VDD and VSS in turn, so each net
# repeats every two band pitches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_step
lassign [[$block findTrackGrid $m6] getGridPatternY 0] m6_origin m6_count m6_step

set m5_width 0.120
set m5_pitch [expr {56 * double($m5_step) / $dbu}]
set m5_spacing [expr {4 * double($m5_step) / $dbu - $m5_width}]
set m5_offset [expr {double($m5_origin + 28 * $m5_step - [$core xMin]) / $dbu}]

set m6_width 0.288
set band_pitch [expr {$::env(BANK_BAND_PITCH) * double($m6_step) / $dbu}]
set gap_middle [expr {$::env(BANK_BAND_TRACKS) + ($::env(BANK_BAND_PITCH) - $::env(BANK_BAND_TRACKS)) / 2}]
set m6_offset [expr {double($m6_origin + $gap_middle * $m6_step - [$core yMin]) / $dbu}]

# CORE GRID
# The M6 straps are the bank's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$band_pitch - $m6_width}] \
  -pitch [expr {2 * $band_pitch}] -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 rails across the macro. The core's M5 straps
# pass over the macros (their obstructions stop at M4) and take the rails.
define_pdn_grid -name sram -macro -cells {fakeram_32x46 fakeram7_128x64} \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
