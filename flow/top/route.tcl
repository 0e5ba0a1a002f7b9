# Top routing

source $::env(FLOW_DIR)/top/corners.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

proc elapsed {} { return [expr {[clock seconds] - $::stage_start}] }

puts "route: reading $out_dir/hold_test.odb"
top_read_design $out_dir/hold_test.odb
top_read_sdc_propagated
set_dont_use $kit_dont_use
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Global route
# M2 and M3 carry most pin access next to the rails, so they are derated most. The overflow
# left after a bounded number of rounds is reported and handed to the detailed router, which
# resolves it locally far faster than further rounds here.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 15 -allow_congestion \
  -congestion_report_file $out_dir/route_congestion.rpt -verbose
puts "route: global route done at [elapsed] s"
estimate_parasitics -global_routing
set handle [open $out_dir/route_global.txt w]
report_corners "route, global" $handle
close $handle
foreach corner $top_corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $out_dir/route_global.txt
}
write_db $out_dir/route_global.odb

# Repair slew, capacitance, setup and hold on global-route parasitics
# The placement estimate misses the detours of the real routes. On the routed partition's views,
# SS setup fell to -250.9 ps here (-306.1 ps with the tree's non-default rules taken off), with
# 378 ps of slew on a slot register's output among the worst path's stages. Repairs inside the
# incremental global route were too slow there: a setup repair printed no progress in 32
# minutes, and repair_design none in 10. So, as for hold before, the repairs run on the global
# routes first and only their changed nets are routed again incrementally.
# The hold margin is 10 ps: with 5, T8's sign-off read -4.7 ps at FF on disp_entry into the slot
# registers.
# Slew and capacitance are repaired 30% and 20% inside their limits. Extracted nets of 10 to 40 fF
# in run T15 came out 1.19 to 1.26 times the capacitance of their global-route estimates.
# Wires are not cut to a length here or at placement: cut at 100 um at placement and after the
# tree (a trial on R4's views), the top overflowed 247 times at global route against 0 without,
# and SS fell to -604.9 ps on detoured nets.
puts "route: repairing slew and capacitance at global route"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Setup, by sizing and threshold swap first and then with buffering, cloning and load splitting
# On T11's global routes after the slew repair (SS -134.9 ps, TNS -56,349 ps on this estimate),
# sizing alone reached -86.2 ps and TNS -604 ps in 120 s, and the full repair -74.8 ps. An SLVT
# round after them changed no path, so SLVT stays out. The worst paths left end at
# u_merger.flush_room, from the flush_seq ports.
puts "route: repairing setup at global route"
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_utilization 80
repair_timing -setup -repair_tns 100 -max_utilization 80
# The paths into the partitions' retire-count and dispatch pins get their margin (corners.tcl), with
# SLVT open to them; the share is reported here and checked in the ECO stage and at sign-off.
unset_dont_use $slvt_cells
repair_partition_inputs "route" $partition_input_margin vt_swap,sizeup
set_dont_use $slvt_cells
puts [format "route: SLVT share %.1f%%" [slvt_share]]
puts "route: repairing hold at global route"
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -max_utilization 80
global_route -start_incremental
global_connect
detailed_placement
check_placement -verbose

# Reroute the changed nets
# Should the incremental router stop on GRT-0183 anyway, a full global route stands in for it.
if {[catch {global_route -end_incremental -allow_congestion \
      -congestion_report_file $out_dir/route_congestion_repair.rpt} message]} {
  puts "route: incremental global route failed ($message), routing every net again"
  global_route -congestion_iterations 15 -allow_congestion \
    -congestion_report_file $out_dir/route_congestion_repair.rpt -verbose
}
estimate_parasitics -global_routing
set handle [open $out_dir/route_global.txt a]
report_corners "route, repaired" $handle
close $handle
puts "route: repair at global route done at [elapsed] s"

# Check antennas
# The ASAP7 technology LEF states no antenna rule and the kit has no diode, so the count is
# reported and a non-zero count stops the run.
set antenna_global [check_antennas]
puts "route: $antenna_global nets break an antenna rule after global route"
if {$antenna_global > 0} { repair_antennas -jumper_only -iterations 3 }

# Detailed route
# In run T11 the router held 2 to 4 violations from its 29th pass on, and every eighth pass or so
# rerouted far more than the rest (19 minutes, then over 30 with 2 violations before and after),
# so its last passes took hours. As in the partition, it stops at thirty passes.
set drc_file $out_dir/route_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter 30 -save_guide_updates -verbose 1
puts "route: detailed route done at [elapsed] s"
write_db $out_dir/route_unchecked.odb

proc marker_count {file} {
  if {![file exists $file]} { error "route: $file was not written" }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
set markers [marker_count $drc_file]
set markers_first $markers
puts "route: $markers DRC markers after detailed route"

# No tear-up rounds at the top
# In run T12 the router left 4 markers after thirty passes, and one round that tore up their 5
# nets and ran the router again took 47 minutes and left 6. The markers are left to sign-off.
set antenna_nets [check_antennas -report_file $out_dir/route_antenna.rpt]
puts "route: $antenna_nets nets break an antenna rule after detailed route"

# Save before extraction
# extract_parasitics drops the router's patches from the database, so route.odb is written first.
write_db $out_dir/route.odb
puts "route: wrote $out_dir/route.odb"

# Extract and time at both corners
set spef_file $out_dir/route.spef
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $spef_file
foreach corner $top_corners { read_spef -corner $corner $spef_file }
puts "route: extraction done at [elapsed] s"

# Report
set report_file $out_dir/route_report.txt
set report [open $report_file w]
puts $report "drc_markers_first_pass $markers_first"
puts $report "drc_markers $markers"
puts $report "antenna_nets_global $antenna_global"
puts $report "antenna_nets $antenna_nets"
report_corners route $report
lassign [arrival_spread [top_register_clock_pins]] register_mean register_min register_max
puts $report [format "register_late_arrival_ps mean %.1f min %.1f max %.1f" $register_mean $register_min $register_max]
set partition_arrivals {}
foreach inst {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
  set pin [get_pins $inst/clk]
  set late [late_clock_arrival $pin]
  lappend partition_arrivals $late
  puts $report [format "partition_pin %s late_ps %.1f early_ps %.1f" [get_full_name $pin] \
    $late [early_clock_arrival $pin]]
}
puts $report [format "partition_pin_spread_ps %.1f" \
  [expr {[tcl::mathfunc::max {*}$partition_arrivals] - [tcl::mathfunc::min {*}$partition_arrivals]}]]
puts $report [format "slvt_share_pct %.1f" [slvt_share]]
close $report
report_clock_skew -setup >> $report_file
report_clock_skew -hold >> $report_file
foreach corner $top_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $report_file
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report_file
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts "route: done at [elapsed] s"

# Leave remaining markers to sign-off
# The database and its count in the report are kept, so that the drc and routing checks judge them.
if {$markers > 0} { puts "route: WARNING $markers DRC markers remain, see $drc_file" }
if {$antenna_nets > 0} { error "route: $antenna_nets nets break an antenna rule, see $out_dir/route_antenna.rpt" }
