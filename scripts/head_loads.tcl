# Partition head loads at the top

source $::env(FLOW_DIR)/top/corners.tcl
set_thread_count $::env(THREADS)
top_read_design $::env(ODB)
top_read_sdc_propagated
foreach corner $top_corners { read_spef -corner $corner $::env(SPEF) }

# Write the total load of every head pin at SS
# report_net gives pin, wire and total capacitance; a range means rise and fall differ.
set handle [open $::env(OUT) w]
puts $handle "pin,total_ff"
set count 0
foreach pin [get_pins -hierarchical u_cluster*/head_*] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} { error "head_loads: [get_full_name $pin] has no net" }
  tee -quiet -variable text [list report_net -corner SS -digits 3 [get_full_name $net]]
  if {![regexp {Total capacitance:\s*([-0-9.e]+)} $text -> total]} {
    error "head_loads: no total capacitance for [get_full_name $net]"
  }
  puts $handle "[get_full_name $pin],$total"
  incr count
}
close $handle
if {$count == 0} { error "head_loads: no head pin found" }
puts "head_loads: wrote $count pins to $::env(OUT)"
