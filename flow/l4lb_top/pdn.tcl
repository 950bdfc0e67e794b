# ============================================================================
# pdn.tcl : top power grid, M1 to M9, over the partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The top's own cells get the partitions' grid (rails, M5 and M6 straps).
# M7 straps run over the partitions and reach their M6 supply pins. M8 and
# M9 carry the supply from the feed points.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 pairs are centred on the die, at least 1.38 um from either edge,
# because the core runs from edge to edge and the M4 landing pads of their
# vias broke the end-of-line spacing to the 0.24 um deep descriptor pins
# on the west edge at 0.30 um, and would do so to the result pins on the
# east edge where a pair falls within the last 0.3 um.
set die       [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set pair      [expr {2 * 0.120 + 0.072}]
set pairs     [expr {int(($die_width - $pair - 2 * 1.38) / 5.40) + 1}]
set m5_offset [expr {round(($die_width - $pair - ($pairs - 1) * 5.40) / 2.0 / 0.012) * 0.012}]
utl::info FLW 70 [format "%d M5 pairs from %.3f um, %.3f um short of the east edge" $pairs $m5_offset \
  [expr {$die_width - $m5_offset - ($pairs - 1) * 5.40 - $pair}]]
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.80 -offset 2.000

# M8 and M9 carry nearly all of the partitions' current from the feed
# points, so both are covered by 2 um straps at 6 um, the widest that the
# layers allow. A single 1.6 um pair on each left 34 mV of static drop at
# the middle banks. The straps are one set, because pdngen drops those of a
# second set on the same layer that lie beside the first.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00 -offset 5.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00 -offset 10.000

# Cut pitches above M6 keep the via arrays within the spacing rules of V6
# and V8, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $partition_masters} {
    lappend partition_masters [$master getName]
  }
}

define_pdn_grid -name partitions -macro -cells $partition_masters -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
