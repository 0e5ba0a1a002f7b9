# Hand-off constraints of one mode at one corner
# The port budgets are set against the mean clock arrival at the port registers, which differs
# between corners, so each corner gets its own file, resolved in a session that holds that corner
# alone, as sign-off times each corner in a session of its own.

source $::env(FLOW_DIR)/handoff/load.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
handoff_read_design [list $corner]

# Read the wires before the constraints
# The port budgets take their reference register from the propagated tree, which sign-off times
# with extracted wires, so the SPEF is read first.
read_spef -corner $corner $::env(SPEF)

# Read the mode with the tree built
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

# Write the resolved constraints
set sdc_file $out_dir/$level.$mode.$corner.sdc
write_sdc -no_timestamp $sdc_file
handoff_check_written $sdc_file

# Check that no sign-off helper is left in the file
set handle [open $sdc_file]
set text [read $handle]
close $handle
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $text]} {
  error "handoff: $sdc_file still calls a sign-off helper"
}
puts "handoff: $sdc_file is free of sign-off helpers"
