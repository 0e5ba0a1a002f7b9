# Hand-off netlists and abstract

source $::env(FLOW_DIR)/handoff/load.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
puts "handoff: $::env(ODB), [llength [$block getInsts]] instances, [llength [$block getFills]] fill shapes"

# Sort out the physical-only masters
set physical {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
    dict set physical [[$inst getMaster] getName] 1
  }
}
puts "handoff: physical-only masters [lsort [dict keys $physical]]"

# Write the logical netlist without taps and fillers
set netlist $out_dir/$level.v
write_verilog -remove_cells [dict keys $physical] $netlist
handoff_check_written $netlist

# Write the LVS netlist with supplies and every physical cell
set lvs_netlist $out_dir/${level}_lvs.v
write_verilog -include_pwr_gnd $lvs_netlist
handoff_check_written $lvs_netlist

# Write or take over the abstract
# The partition's abstract from its views stage is taken as it is, because its M6 band
# obstructions were removed for the top's router and the top was built against that file.
set lef_file $out_dir/$level.lef
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  if {![file exists $::env(LEF)]} { error "handoff: missing $::env(LEF)" }
  if {[file mtime $::env(LEF)] < [file mtime $::env(ODB)]} {
    error "handoff: $::env(LEF) is older than $::env(ODB), so it was not written from it"
  }
  file copy -force $::env(LEF) $lef_file
} else {
  write_abstract_lef $lef_file
}
handoff_check_written $lef_file
