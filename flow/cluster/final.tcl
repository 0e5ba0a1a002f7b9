# rob_cluster final database

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
read_db $out_dir/eco.odb

# Fill every row
# The filler takes the threshold implant of its neighbours, so every flavour is offered.
set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
check_placement -verbose

# Connect supplies
global_connect
check_supplies

# Write the database, DEF and netlist
# The netlist leaves out taps and fillers, which have no function.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out_dir/final.v
puts "final: wrote $out_dir/final.odb, final.def and final.v"
