# Top placement

source $::env(FLOW_DIR)/common/kit.tcl
set out_dir $::env(OUT_DIR)

# Read the floorplan and the views
puts "place: reading $out_dir/scan.odb"
kit_read_lefs
read_lef $::env(CLUSTER_LEF)
read_db $out_dir/scan.odb
kit_read_libs SS
read_liberty $::env(CLUSTER_LIB_SS)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep SLVT for the last round of timing repair
set_dont_use $kit_dont_use
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Remove the synthesis buffers
# Buffers on the clock mux, the clock gates, the macros' and partitions' pins and dont_touch nets
# stay. remove_buffers strips every buffer, the clock's too, when it is given no instance, so it
# only runs on a list that is not empty.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc fixed_net {net} {
  if {$net eq "NULL"} { return 0 }
  if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { return 1 }
    if {[string match u_clock_mux.* [$inst getName]]} { return 1 }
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

# Derate the routing layers as global route does
# The routability-driven pass below spreads the logic under the north pins, where the first
# global routes overflowed.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15

# Spread the cells, then place the pins against them
# At a target density of 0.6 (run T10), the placer packed every cell into the north two thirds of
# the column, at 45 to 70 um2 of cells and up to 1,850 pins in each 10 x 10 um bin, and left the
# column south of y = 70 um empty. The detailed router's first pass left 54,124 violations there
# and did not converge in 15 passes. At 0.4 the cells and their padding fill most of the column.
set place_density 0.4
puts "place: global placement without pins"
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source $::env(FLOW_DIR)/top/pins.tcl

# Hold the dispatch slot registers under their ports
# The registers behind disp_entry, disp_valid and disp_cluster feed the lane crossbar, whose
# loads reach all four partitions, so the placer pulls them toward the die's middle. In T24 it
# left 129 of the 368 slot_entry registers between y 100 and 140 um, in the channels beside the
# PC table, where global routing has no horizontal room over the macros. Their input wires from
# the north pins then detoured: one input buffer drove 75.6 fF after routing against 16.3 fF
# estimated at placement, and the route stage read -324.0 ps at SS. The clock wires to the
# leaves there detoured as well, and sign-off read the port registers' skew at 97.0 ps against
# 58.8 ps on 48 of those registers. Each register is therefore set under its port, just inside
# the pin strip, held there while global placement places the crossbar against it, and
# legalized with the rest.
set strip_bottom [expr {double([[[$block findInst u_cluster0] getBBox] yMax]) / $dbu}]
set row_height 0.27
set site_width 0.054
set core_bottom 1.08
set slot_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^disp_(entry|valid|cluster)\[} [$bterm getName]]} { lappend slot_ports $bterm }
}
set slot_registers {}
foreach bterm $slot_ports {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set port_x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D"} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lappend slot_registers [list $port_x $inst]
  }
}
if {[llength $slot_registers] < 368} {
  error "place: found [llength $slot_registers] registers behind the disp_entry, disp_valid and disp_cluster ports, at least 368 expected (the design has 384)"
}
set slot_index 0
foreach entry [lsort -real -index 0 $slot_registers] {
  lassign $entry port_x inst
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {min(max($port_x - $width / 2.0, $column_left + 1.0), $column_right - 1.0 - $width)}]
  set x [expr {round($x / $site_width) * $site_width}]
  set row [expr {round(($strip_bottom + 1.0 - $core_bottom) / $row_height) + 2 * ($slot_index % 8)}]
  set y [expr {$core_bottom + $row * $row_height}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr slot_index
}
puts [format "place: %d slot registers held under their ports, y %.2f to %.2f um" [llength $slot_registers] \
  [expr {$strip_bottom + 1.0}] [expr {$strip_bottom + 1.0 + 14 * $row_height}]]

puts "place: global placement"
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -routability_driven
foreach entry $slot_registers { [lindex $entry 1] setPlacementStatus PLACED }

# Stitch the scan chains
# Chains follow placement, and the repairs below then see the scan paths.
source $::env(FLOW_DIR)/common/stitch.tcl

# Move the clock mux to the clk pin
# The placer leaves it about 40 um up the column, which puts that much port wire ahead of the tree.
set clk_box [[$block findBTerm clk] getBBox]
set mux [$block findInst u_clock_mux.u_mux]
$mux setLocation [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}] [expr {round(3.0 * $dbu)}]
$mux setPlacementStatus PLACED
puts [format "place: clock mux at (%.1f, 3.0) um" [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]]

# Buffer the ports and repair slew, capacitance and fanout
# repair_design leaves nets under case analysis alone, so scan_en, which drives every scan flop,
# is released while it runs.
estimate_parasitics -placement
buffer_ports

# Give every constant input its own tie cell
# repair_design leaves constant nets alone, and one tie cell drove the 604 asynchronous set pins.
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup in LVT and RVT
# The pass limits bound the stage's run time. The retire loop's misses need RTL changes, which
# no amount of repair here replaces.
puts "place: repairing setup in LVT and RVT"
estimate_parasitics -placement
repair_timing -setup -max_passes 10 -repair_tns 50 -max_utilization 80

# Repair what is left with SLVT as well
# The failing paths may take SLVT up to the project's budget of 10% of the cells (doc/plan.rst).
if {[worst_slack -max] < 0} {
  puts "place: repairing setup with SLVT"
  unset_dont_use $slvt_cells
  repair_timing -setup -max_passes 5 -repair_tns 100 -max_utilization 80
  set_dont_use $slvt_cells
}

# Keep a site free on each side of every cell
# The detailed router's first pass on the top (run T9) left 12,156 end-of-line keep-outs on M2 and
# 7,858 shorts on M3 among 48,693 violations, where abutting cells share pin access; the rows are
# about a fifth full, and global placement already counts the same padding.
set_placement_padding -global -left 1 -right 1

puts "place: legalizing"
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set report_file $out_dir/place_report.txt
set report [open $report_file w]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
}
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts $report [format "wns_ps %.1f" [expr {min(0.0, $setup_slack)}]]
puts $report [format "tns_ps %.1f" $setup_tns]
puts $report [format "setup_slack_ps %.1f" $setup_slack]
puts $report [format "hold_slack_ps %.1f" $hold_slack]
puts $report "cells $cell_count"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "row_utilization_pct %.1f" [expr {100 * $cell_area / $row_area}]]
puts $report [format "slvt_share_pct %.1f" $slvt_share]
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [format "place: setup slack %.1f ps, TNS %.1f ps, hold slack %.1f ps, %d cells on %.1f%% of the rows, %.1f%% SLVT" \
  $setup_slack $setup_tns $hold_slack $cell_count [expr {100 * $cell_area / $row_area}] $slvt_share]

# Stop when SLVT passes its budget
if {$slvt_share > 10.0} { error [format "place: SLVT share %.1f%% is over its budget of 10%%" $slvt_share] }

write_db $out_dir/place.odb
puts "place: wrote $out_dir/place.odb"
