# rob_cluster placement

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

proc step_done {name} {
  puts [format "place: %s done at %d s" $name [expr {[clock seconds] - $::stage_start}]]
}

set out_dir $::env(OUT_DIR)
read_db $out_dir/scan.odb
kit_read_libs SS

# Constraints at SS
# The SDC carries the derates and the uncertainty, so nothing is added to them here.
read_sdc_strict $::env(SDC)
check_constrained
source $kit_platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Keep SLVT for the last round of timing repair
set_dont_use $kit_dont_use
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
set_dont_touch [get_nets scan_si_tie]

# Remove the synthesis buffers
# Buffers next to clock pins, macro pins or dont_touch nets stay. remove_buffers strips every
# buffer, the clock's too, when it is given no instance, so it only runs on a list that is not empty.
set block [ord::get_db_block]
proc fixed_net {net} {
  if {$net eq "NULL"} { return 0 }
  if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { return 1 }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { return 1 }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
  }
  return 0
}
set buffers {}
set kept 0
foreach inst [$block getInsts] {
  if {![string match BUFx* [[$inst getMaster] getName]]} continue
  set fixed [$inst isDoNotTouch]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      if {[fixed_net [$iterm getNet]]} { set fixed 1 }
    }
  }
  if {$fixed} { incr kept; continue }
  lappend buffers [sta::find_instance [$inst getName]]
}
puts "place: removing [llength $buffers] synthesis buffers, keeping $kept"
if {[llength $buffers]} { remove_buffers {*}$buffers }
step_done "buffer removal"

# Global placement
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set density [expr {min(0.90, [cell_area] / $row_area + 0.10)}]
puts [format "place: %.1f um2 of cells on %.1f um2 of rows, target density %.2f" [cell_area] $row_area $density]
global_placement -timing_driven -density $density
step_done "global placement"

# Stitch the scan chains
# Chains follow placement, and the repairs below then see the scan paths.
source $::env(FLOW_DIR)/common/stitch.tcl
step_done "scan stitching"

# Give every constant input its own tie cell
# repair_design leaves constant nets alone, and one tie drives all the banks' write masks.
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

# Buffer the inputs
# The top's wires end at the pins, so each input gets its own buffer and the pin sees one load.
# buffer_ports leaves the clock and scan_en alone.
estimate_parasitics -placement
buffer_ports -inputs

# Repair slew, capacitance and fanout
# repair_design leaves nets under case analysis alone, so scan_en, which drives every scan flop,
# is released while it runs.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
step_done "repair_design"

# Repair setup in LVT and RVT
# The pass limits keep the stage within the CI budget. Paths that are still short after them
# need an RTL fix, not more repair.
estimate_parasitics -placement
repair_timing -setup -max_passes 10 -repair_tns 50 -max_utilization 90
step_done "repair_timing LVT and RVT"

# Repair what is left with SLVT as well
# The failing paths may take SLVT up to the project's budget of 10% of the cells (doc/plan.rst).
if {[worst_slack -max] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup -max_passes 5 -repair_tns 100 -max_utilization 90
  set_dont_use $slvt_cells
  step_done "repair_timing with SLVT"
}

# Stop when SLVT passes its budget
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "place: %d of %d cells are SLVT (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > 10.0} { error [format "place: SLVT share %.1f%% is over its budget of 10%%" $slvt_share] }

# Legalize
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies
step_done "legalization"

# Report at SS
estimate_parasitics -placement
source $::env(FLOW_DIR)/cluster/place_report.tcl

write_db $out_dir/place.odb
puts "place: wrote $out_dir/place.odb"
step_done "stage"
