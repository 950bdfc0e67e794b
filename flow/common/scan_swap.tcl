# ============================================================================
# scan_swap.tcl : swap every flop for its scan twin
# ============================================================================

# DFFHQNx<n> becomes SDFHx<n> of the same threshold, under the same name. Both store the
# complement of the data pin on QN, so the logic is unchanged. SE joins
# scan_en, and SI is tied to the flop's own QN until the chains are stitched.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "No scan_en net"
}

set swapped 0
set skipped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      dict incr skipped $master_name
    }
    continue
  }

  # odb swaps masters only between equal pin lists, so the flop is rebuilt
  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
  }
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D]   connect $data
  [$scan_flop findITerm QN]  connect $output
  [$scan_flop findITerm SE]  connect $scan_enable
  [$scan_flop findITerm SI]  connect $output
  incr swapped
}

utl::info FLW 22 "Swapped $swapped flops for scan flops"
dict for {master_name count} $skipped {
  utl::warn FLW 23 "$count sequential cells of $master_name have no scan twin"
}
