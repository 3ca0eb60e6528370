# Power grid of the top: rails on M1 and M2, straps on M5 to M9, M9 as the block's supply pins
source $::env(TOP_FLOW_DIR)/geometry.tcl

set geometry [top_geometry]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 to M7 also carry signals, so their straps stay sparse. M8 and M9 carry power only.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 3.0

# M8 pairs every 10 um, placed so that every bump row has a strap of its own rail right under it.
# A bump's current then drops into M8 at its feed point instead of running along a 1.6 um M9
# strap to the next crossing, which cost up to 12 mV at the register files. The rows are laid out as in
# scripts/bump_sources.tcl: 25 um apart, centred on the die, VDD first. pdngen puts the ground
# strap first in a pair, and the offset is to its centre.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die_height [expr {double([[[ord::get_db_block] getDieArea] dy]) / $units}]
set bump_rows [expr {int(floor(($die_height - 16.0) / 25.0 + 1e-6)) + 1}]
set vss_row [expr {($die_height - ($bump_rows - 1) * 25.0) / 2 + 25.0}]
set core_y0 [lindex [dict get $geometry core] 1]
set m8_offset [format %.3f [expr {fmod($vss_row - $core_y0, 10.0)}]]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m8_offset

# Extra M9 straps halve the pitch over the SRAM block, which draws most of the top's current
lassign [dict get $geometry core] core_x0
set sram_west [lindex [dict get $geometry srams 0 0] 0]
set sram_east [expr {[lindex [dict get $geometry srams 4 1] 0] + [lindex [dict get $geometry sram_size] 0]}]
set extra_offset [expr {3.0 + 10.8}]
while {$core_x0 + $extra_offset < $sram_west} {
  set extra_offset [expr {$extra_offset + 21.6}]
}
set extra_count [expr {int(($sram_east - $core_x0 - $extra_offset) / 21.6) + 1}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset $extra_offset \
  -number_of_straps $extra_count

# A strap pair down the middle of each SRAM pair's channel and of the channel between the tile
# columns, whose short rows no regular strap is sure to cross
set channels [list [expr {[lindex [dict get $geometry pair_channels] 0] + [dict get $geometry pair_channel] / 2}] \
  [expr {[lindex [dict get $geometry pair_channels] 1] + [dict get $geometry pair_channel] / 2}] \
  [expr {([lindex [dict get $geometry channel] 0] + [lindex [dict get $geometry channel] 1]) / 2}]]
foreach center $channels {
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -number_of_straps 1 \
    -offset [format %.3f [expr {$center - $core_x0 - 0.156}]]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart, below the deck's 45 nm
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays on 1.6 um straps break the deck's cut spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: supply pins on M5, joined from the M6 straps that cross them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells smx_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs: supply pins on M4, joined by M5 straps of their own
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Register files: the same M5 straps, and M6 and M7 straps of their own up to the core's M8
# A register file is 8.4 um wide, narrower than the core's M7 pitch of 21.6 um, so in run
# signoff-1 no M7 strap and no V6 via stood inside u_row_stats.g_bank[0], whose current ran
# along three M6 straps to M7 outside it and dropped 6.6% of VDD there.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.256 -pitch 4.2 -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfiles -layers {M7 M8}
