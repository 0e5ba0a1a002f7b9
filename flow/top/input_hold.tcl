# Top hold margin at the partitions' input pins in the shift mode, on the clock ECO's database
# Flat timing of T28 (the release run at 32d9bec) read hold in shift at FF at -4.1 ps from
# wb0_valid[4] into u_cluster0/take_valid[4]_reg, with 10 endpoints under 0, where the top's own
# sign-off, which times each partition through its Liberty view, read +4.7 ps at that pin: flat
# timing reads the path through the partition 8.8 ps worse than the view. In shift the port
# budgets count from tck's mean arrival, and those pins had 11.1 ps less hold than in func, where
# the flow's hold repairs run. So this stage repairs hold in shift at the partitions' input pins
# alone, to a margin of 15 ps at the top, which leaves 6 ps flat; every other hold check is left
# out of its session (as in hold_test.tcl).
#
# Phases, each a session of its own, run by input_hold.sh in the stage's own folder:
#   repair   reads the clock ECO's database, its SPEF and the shift SDC, repairs hold at the
#            partition input pins, legalizes the new cells, routes the changed nets globally and
#            writes clock_eco_groute.odb there;
#   then clock_eco.tcl's route, cleanup and extract phases route, clean up and extract it there;
#   check    reads the routed database and its SPEF with the shift SDC and writes the worst hold at
#            each corner and at the partition input pins at FF.

source $::env(FLOW_DIR)/top/corners.tcl
set out_dir $::env(OUT_DIR)
set phase $::env(PHASE)
if {$phase ni {repair check}} { error "input_hold: unknown phase $phase" }
set prefix $out_dir/clock_eco
set margin 15.0
set_thread_count $::env(THREADS)

proc read_timed {odb spef} {
  top_read_design $odb
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.20
  set_global_routing_layer_adjustment M4-M7 0.15
  foreach corner $::top_corners { read_spef -corner $corner $spef }
  top_read_sdc_propagated
  set_dont_use $::kit_dont_use
}

# Input pins of the partitions, the clock aside
proc partition_inputs {} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name == rob_cluster" *] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    lappend pins $pin
  }
  if {[llength $pins] < 400} { error "input_hold: found [llength $pins] partition input pins" }
  return $pins
}

# Worst hold at FF over the given pins, in ps
proc worst_hold_at {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return [sta::time_sta_ui [expr {$worst * 1e-12}]]
}

proc hold_figures {label} {
  set figures {}
  foreach corner $::top_corners {
    dict set figures $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  }
  puts [format "input_hold: %s: shift hold %s ps" $label [dict map {corner value} $figures { format %.1f $value }]]
  return $figures
}

# ---------------------------------------------------------------- repair
# Status 6: no partition input pin is under the margin.
if {$phase eq "repair"} {
  read_timed $::env(IN_ODB) $::env(IN_SPEF)
  set block [ord::get_db_block]
  set inputs [partition_inputs]
  set start [hold_figures "input"]
  set under 0
  foreach pin $inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && [sta::time_sta_ui [expr {$slack * 1e-12}]] < $margin} { incr under }
  }
  set start_inputs [worst_hold_at $inputs]
  puts [format "input_hold: %d partition input pins, %d under %.1f ps in shift at FF, worst %.1f ps" \
    [llength $inputs] $under $margin $start_inputs]
  set handle [open ${prefix}_start.txt w]
  puts $handle [format "start_inputs_hold_FF_ps %.1f" $start_inputs]
  puts $handle "start_inputs_under_margin $under"
  close $handle
  if {!$under} { exit 6 }

  # Every other hold check is left out of this session
  # The partition's Liberty view has setup and hold checks, so its input pins are among the register
  # data pins too, and stay in.
  set kept {}
  foreach pin $inputs { dict set kept [get_full_name $pin] 1 }
  set other {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if {![dict exists $kept [get_full_name $pin]]} { lappend other $pin }
  }
  foreach master {fakeregfile_64x64 fakeregfile_32x46} {
    lappend other {*}[get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "direction == input"]
  }
  set_false_path -hold -to $other
  set timed [worst_hold_at $inputs]
  if {$timed > 1e6} { error "input_hold: no hold check left at the partition input pins" }

  set before {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
  }
  global_route -start_incremental
  # Keep the extracted parasitics through the repair (as the timing ECO's repair phase)
  rename design_is_routed design_is_routed_kept
  proc design_is_routed {args} { return 0 }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_utilization 80 -max_buffer_percent 2
  set_dont_use $delay_cells
  rename design_is_routed {}
  rename design_is_routed_kept design_is_routed
  set estimate [worst_hold_at $inputs]
  puts [format "input_hold: estimated worst hold at the partition input pins %.1f ps" $estimate]
  if {$estimate > 1e6} { error "input_hold: no hold figure at the partition input pins after the repair" }

  # Legalize the new cells only, the others locked where they stand
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
    lassign [dict get $before [$inst getName]] master x y
    lassign [$inst getLocation] now_x now_y
    if {$master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  set dirty {}
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { incr added; lappend dirty $inst; continue }
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y} { incr changed; lappend dirty $inst }
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set names $name 1 }
  }
  foreach inst $dirty {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set names [$net getName] 1 }
    }
  }
  set torn 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr torn }
  }
  puts "input_hold: $added hold cells added, $changed cells changed, [dict size $names] nets changed, $torn wires torn up"
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  global_route -end_incremental -allow_congestion
  write_db ${prefix}_groute.odb
  # clock_eco.tcl's extract phase lists the nets that its plan routed again; none here
  close [open ${prefix}_nets.txt w]
  puts "input_hold: wrote ${prefix}_groute.odb"
}

# ---------------------------------------------------------------- check
if {$phase eq "check"} {
  read_timed ${prefix}_routed.odb ${prefix}.spef
  set figures [hold_figures "routed again"]
  set inputs [partition_inputs]
  set handle [open ${prefix}_shift.txt w]
  dict for {corner value} $figures { puts $handle [format "shift_hold_%s_ps %.1f" $corner $value] }
  puts $handle [format "inputs_hold_FF_ps %.1f" [worst_hold_at $inputs]]
  close $handle
  puts [exec cat ${prefix}_shift.txt]
  report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1 > ${prefix}_shift_paths_FF.txt
}
