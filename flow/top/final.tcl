# Top final layout

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)

puts "final: reading $out_dir/input_hold/input_hold.odb"
read_db $out_dir/input_hold/input_hold.odb

# Fill the rows
# The filler takes the threshold implant of its neighbours, so every flavour is offered.
set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
check_placement -verbose

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Check the supplies
# As checks.tcl's check_supplies, but the top's supplies enter at the bumps, which sign-off takes
# as power.sources and which are not block pins, so check_power_grid does not require terminals.
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr open_supplies
    }
  }
}
if {$open_supplies} { error "supply: $open_supplies supply pins unconnected" }
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -dont_require_terminals]} { error "supply: $net fails check_power_grid" }
}
puts "supply: every supply pin connected, grid checked"

# Keep instance and net names apart
# A Verilog reader rejects a net that shares an instance's name. The clock tree stage names its
# nets apart already, so this renames nothing unless a later stage made such a pair.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net eq "NULL"} continue
  set name "[$net getName]_net"
  if {[$block findNet $name] ne "NULL"} { error "final: cannot rename net [$net getName], $name exists" }
  $net rename $name
  incr renamed
}
puts "final: $renamed nets renamed apart from instances"

# Write the database, DEF and netlist
# Taps and fillers have no function, so the simulation netlist leaves them out.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out_dir/final.v
puts "final: wrote $out_dir/final.odb, final.def and final.v"

# Stream out with the partition layout in each copy
set gds_log $out_dir/final_gds.log
puts "final: streaming $out_dir/final.gds, log $gds_log"
if {[catch {exec $::env(FLOW_PYTHON) $::env(FLOW_DIR)/common/gds.py --design rob_top \
      --def $out_dir/final.def --work $out_dir/gds --out $out_dir/final.gds \
      --lef $::env(CLUSTER_LEF) --gds $::env(CLUSTER_GDS) >& $gds_log} result]} {
  puts [exec tail -20 $gds_log]
  error "final: GDS stream-out failed, see $gds_log"
}
puts [exec tail -5 $gds_log]
