# ============================================================================
# pdn_top.tcl : top power grid, M1 to M9, over the partitions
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
# The first M5 strap stands 1.38 um in, because the core starts at the die's
# west edge, where the M4 landing pads of its vias broke the end-of-line
# spacing to the 0.24 um deep descriptor pins.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.380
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
