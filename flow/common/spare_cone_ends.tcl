# ============================================================================
# spare_cone_ends.tcl : endpoints behind spares in use, with slack
# ============================================================================

foreach lib $::env(CONE_LIBS) {
  read_liberty $lib
}
read_db $::env(CONE_DB)
read_sdc $::env(CONE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CONE_SPEF)

set block [ord::get_db_block]
set label $::env(CONE_LABEL)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Spares in use
# ----------------------------------------------------------------------------
# A spare is in use once its output drives a load. Tie cells of the islands
# are not spares.
set used_outputs {}
set used_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie* $name]} continue
  set in_use 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend used_outputs [get_pins $name/[[$iterm getMTerm] getName]]
      set in_use 1
    }
  }
  incr used_count $in_use
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# CONE_ENDS, when given, lists the endpoints to time; otherwise they are the
# register data pins and output ports in the fan-out of the spares in use.
set ends {}
if {[info exists ::env(CONE_ENDS)] && $::env(CONE_ENDS) ne ""} {
  set channel [open $::env(CONE_ENDS) r]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lappend ends [lindex $line 0]
  }
  close $channel
} else {
  if {!$used_count} {
    fail "$label: no spare in use"
  }
  foreach pin [get_fanout -from $used_outputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string match spare_* $name] && ![string match */D $name]} continue
    if {[string match */SI $name]} continue
    lappend ends $name
  }
  set ends [lsort -unique $ends]
}

set out [open $::env(CONE_OUT) w]
puts $out "# $label: [llength $ends] endpoints, $used_count spares in use, setup slack at SS in ps"
foreach name $ends {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set ports [get_ports -quiet $name]
    if {![llength $ports]} {
      puts $out [format "%-60s %10s" $name absent]
      continue
    }
    set pins $ports
  }
  set slack [get_property $pins slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    puts $out [format "%-60s %10s" $name untimed]
  } else {
    puts $out [format "%-60s %10.1f" $name $slack]
  }
}
close $out
puts "$label: [llength $ends] endpoints written to $::env(CONE_OUT)"
