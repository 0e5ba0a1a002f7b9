# Top clock ECO on the timed, routed top, in phases
# In T27 the routing stage's global router took clknet_2_2_0_core_clk_regs, a tree net of five
# pins whose pins span 95.1 um of half perimeter, round the PC table on 232.7 um of wire (43.1 fF).
# Its branch to clkbuf_4_11_0 cost 109.7 ps at FF against 16 to 22 ps for the tree's other
# level-2 branches, so the 350 registers behind that net, the slot and exception-PC registers
# east of the PC table among them, took their clock up to 103 ps after the mean at SS. Sign-off
# then failed the port registers' skew (58.8 ps allowed) and hold in func and shift at FF on the
# inputs into those registers (-8.9 and -20.7 ps). The tree stage's placement estimate had the
# same registers 30 ps after the mean. This stage routes such nets again on the routed database.
#
# Each phase is a session of its own, run by clock_eco.sh:
#   plan     reads the ECO's database and SPEF, takes every register whose clock arrives more
#            than the target after or before the mean at either corner, and on each one's clock
#            path the net whose routed wire is longest beyond its pins' half perimeter (at least
#            1.5 times it and 20 um more). Those nets are routed globally again and the phase
#            writes clock_eco_groute.odb;
#   route    runs the detailed router (as the ECO's route phase) and writes clock_eco_routed.odb;
#   cleanup  routes the nets at the route's markers globally again, those in the M6 bands below M6;
#   extract  extracts clock_eco_routed.odb, times it, writes the figures and, when hold at FF is
#            under its margin or setup at SS missed, exits with status 5 for a hold phase;
#   hold     repairs setup (sizing and threshold swap) and hold on the extracted parasitics, routes
#            the changed nets globally and writes clock_eco_groute.odb for one more route.
# Timing reads the SPEF before the SDC: the SDC takes the register nearest the mean clock arrival
# as the port budgets' reference, and with no parasitics on the tree that pick is not sign-off's.

source $::env(FLOW_DIR)/top/corners.tcl
set out_dir $::env(OUT_DIR)
set phase $::env(PHASE)
if {$phase ni {plan route cleanup extract hold}} { error "clock_eco: unknown phase $phase" }
set prefix $out_dir/clock_eco
set groute_file ${prefix}_groute.odb
set routed_file ${prefix}_routed.odb
set drc_file ${prefix}_drc.rpt
set spef_file ${prefix}.spef
set figures_file ${prefix}_figures.txt
set_thread_count $::env(THREADS)

# The ECO's procedures that route named nets again (between its cleanup-procs markers)
set handle [open $::env(FLOW_DIR)/top/eco.tcl]
set eco_text [read $handle]
close $handle
if {![regexp {# cleanup-procs-begin\n(.*)# cleanup-procs-end\n} $eco_text -> eco_procs]} {
  error "clock_eco: no cleanup-procs markers in eco.tcl"
}
eval $eco_procs
foreach name {find_marked_net marker_nets reroute_globally band_marker_nets reroute_below_bands} {
  if {[info procs $name] eq ""} { error "clock_eco: eco.tcl gave no procedure $name" }
}
proc tear_up {names} {
  set count 0
  foreach name $names {
    set net [find_marked_net $name]
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr count }
  }
  return $count
}

# Read a database, with the routing stage's layer capacities
proc read_design {odb} {
  top_read_design $odb
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.20
  set_global_routing_layer_adjustment M4-M7 0.15
}

proc figure_line {handle key value} {
  puts $handle "$key $value"
  puts "clock_eco: $key $value"
}

# Routed wire length of a net in um, summed over its paths
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} { set last "" }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  $decoder -delete
  return [expr {double($length) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
proc half_perimeter {net} {
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Clock arrival at every clk register at each corner, by the SDC's own measure
# Gives the allowed offset from the mean (5% of the period, the specification's port-register
# limit), the means, and each register's worst offset over the corners.
proc clock_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} { error "clock_eco: clk has no measured arrival" }
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  set offsets {}
  dict for {pin corners} $pins {
    set worst 0.0
    dict for {corner time} $corners {
      set off [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]}]
      if {abs($off) > abs($worst)} { set worst $off }
    }
    dict set offsets $pin $worst
  }
  return [list [expr {0.05 * $period}] [dict map {corner time} $means { sta::time_sta_ui $time }] $offsets]
}
proc report_offsets {label} {
  lassign [clock_offsets] limit means offsets
  set late 0
  set early 0
  set worst 0.0
  set worst_pin ""
  dict for {pin off} $offsets {
    if {$off > $limit} { incr late }
    if {$off < -$limit} { incr early }
    if {abs($off) > abs($worst)} { set worst $off; set worst_pin [get_full_name $pin] }
  }
  puts [format "clock_eco: %s: clk means %s ps; %d registers over %.1f ps after the mean and %d before it; worst %+.1f ps at %s" \
    $label [dict map {corner time} $means { format %.1f $time }] $late $limit $early $worst $worst_pin]
  return [list $limit $late $early $worst $worst_pin]
}

# Setup and hold at each corner, in ps
proc corner_figures {} {
  set figures {}
  foreach corner $::top_corners {
    set scene [sta::find_scene $corner]
    dict set figures $corner [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                                   [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $figures
}

proc drc_count {file} {
  if {![file exists $file]} { error "clock_eco: the router wrote no marker report $file" }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Read a database with its SPEF, then the SDC
proc read_timed {odb spef} {
  read_design $odb
  foreach corner $::top_corners { read_spef -corner $corner $spef }
  top_read_sdc_propagated
  set_dont_use $::kit_dont_use
}

# ---------------------------------------------------------------- plan
if {$phase eq "plan"} {
  read_timed $::env(IN_ODB) $::env(IN_SPEF)
  set block [ord::get_db_block]
  lassign [report_offsets "input"] limit late early worst worst_pin
  set start [corner_figures]
  set target [expr {0.7 * $limit}]
  lassign [clock_offsets] limit means offsets
  set chosen {}
  set unmatched 0
  set outliers 0
  dict for {pin off} $offsets {
    if {abs($off) <= $target} continue
    incr outliers
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property [$pin port] name]]
    set best ""
    set best_excess 0.0
    for {set depth 0} {$depth < 20 && $iterm ne "NULL"} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set length [wire_length $net]
      set span [half_perimeter $net]
      if {$length >= 1.5 * $span && $length - $span >= 20.0 && $length - $span > $best_excess} {
        set best [$net getName]
        set best_excess [expr {$length - $span}]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set iterm NULL
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set iterm $input
          break
        }
      }
    }
    if {$best eq ""} { incr unmatched; continue }
    dict lappend chosen $best [get_full_name $pin]
  }
  puts [format "clock_eco: %d registers more than %.1f ps off the mean, %d with no detoured net on their clock path" \
    $outliers $target $unmatched]
  set handle [open ${prefix}_nets.txt w]
  dict for {name pins} $chosen {
    set net [$block findNet $name]
    set line [format "%s routed %.1f um, pins' half perimeter %.1f um, %d pins, on the clock path of %d registers" \
      $name [wire_length $net] [half_perimeter $net] [llength [$net getITerms]] [llength $pins]]
    puts $handle $line
    puts "clock_eco: $line"
  }
  close $handle
  set handle [open ${prefix}_start.txt w]
  figure_line $handle start_late_registers $late
  figure_line $handle start_early_registers $early
  figure_line $handle start_worst_offset_ps [format %.1f $worst]
  figure_line $handle start_worst_offset_pin $worst_pin
  dict for {corner values} $start {
    figure_line $handle start_setup_${corner}_ps [format %.1f [lindex $values 0]]
    figure_line $handle start_hold_${corner}_ps [format %.1f [lindex $values 1]]
  }
  figure_line $handle nets [dict size $chosen]
  close $handle
  if {![dict size $chosen]} {
    puts "clock_eco: no clock net to route again"
    exit 6
  }
  set torn [reroute_globally [dict keys $chosen]]
  puts "clock_eco: $torn clock nets torn up and routed globally again"
  write_db $groute_file
  puts "clock_eco: wrote $groute_file"
}

# ---------------------------------------------------------------- route
# As in the ECO's route phase, thirty passes at most; a pin without an access point stops here.
if {$phase eq "route"} {
  read_design $groute_file
  file delete -force $drc_file $routed_file
  detailed_route -output_drc $drc_file -droute_end_iter 30 -save_guide_updates -verbose 1
  set markers [drc_count $drc_file]
  write_db $routed_file
  set handle [open ${prefix}_markers.txt w]
  puts $handle "markers $markers"
  close $handle
  puts "clock_eco: $markers router markers, wrote $routed_file"
}

# ---------------------------------------------------------------- cleanup
# Status 4: no marked net had a wire to tear up.
if {$phase eq "cleanup"} {
  read_design $routed_file
  set names [marker_nets $drc_file]
  set band_nets [band_marker_nets $drc_file]
  file rename -force $drc_file ${prefix}_drc_before_cleanup$::env(CLEANUP).rpt
  set other [lmap name $names { if {$name in $band_nets} continue; set name }]
  set torn [reroute_globally $other]
  incr torn [reroute_below_bands $band_nets]
  puts "clock_eco: clean-up $::env(CLEANUP): $torn of [llength $names] marked nets routed globally again: $names"
  if {!$torn} { exit 4 }
  write_db $groute_file
}

# ---------------------------------------------------------------- extract
# The routed database is not written here: extraction drops the router's patches from it.
if {$phase eq "extract"} {
  read_design $routed_file
  set block [ord::get_db_block]
  set antenna_nets [check_antennas -report_file ${prefix}_antenna.rpt]
  if {$antenna_nets > 0} { error "clock_eco: $antenna_nets antenna violations, see ${prefix}_antenna.rpt" }
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $spef_file
  foreach corner $top_corners { read_spef -corner $corner $spef_file }
  top_read_sdc_propagated
  lassign [report_offsets "routed again"] limit late early worst worst_pin
  set figures [corner_figures]
  set handle [open $figures_file w]
  figure_line $handle late_registers $late
  figure_line $handle early_registers $early
  figure_line $handle worst_offset_ps [format %.1f $worst]
  figure_line $handle worst_offset_pin $worst_pin
  figure_line $handle offset_limit_ps [format %.1f $limit]
  dict for {corner values} $figures {
    figure_line $handle setup_${corner}_ps [format %.1f [lindex $values 0]]
    figure_line $handle hold_${corner}_ps [format %.1f [lindex $values 1]]
  }
  figure_line $handle markers [drc_count $drc_file]
  close $handle
  foreach net [split [exec cat ${prefix}_nets.txt] \n] {
    set name [lindex $net 0]
    if {$name eq ""} continue
    puts [format "clock_eco: %s now %.1f um" $name [wire_length [$block findNet $name]]]
  }
  report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1 > ${prefix}_paths_SS.txt
  report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1 > ${prefix}_paths_FF.txt
  report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1 >> ${prefix}_paths_FF.txt
  # Hold margin at FF, and setup at SS
  # As in the ECO, at least 8 ps of hold: T17's sign-off read input paths 1.1 ps short from a 2 ps
  # target. A register whose clock now comes earlier loses setup on its inputs.
  set hold_ff [lindex [dict get $figures FF] 1]
  set setup_ss [lindex [dict get $figures SS] 0]
  if {($hold_ff < 8.0 || $setup_ss < 0.0) && ![info exists ::env(NO_HOLD)]} {
    puts [format "clock_eco: hold at FF %.1f ps (margin 8 ps), setup at SS %.1f ps: repair" $hold_ff $setup_ss]
    exit 5
  }
}

# ---------------------------------------------------------------- hold
if {$phase eq "hold"} {
  read_timed $routed_file $spef_file
  set block [ord::get_db_block]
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
  # Keep the extracted parasitics through the repair (as the ECO's repair phase)
  rename design_is_routed design_is_routed_kept
  proc design_is_routed {args} { return 0 }
  # Setup at SS by sizing and threshold swap alone, as in the ECO's repair phase
  if {[lindex [dict get [corner_figures] SS] 0] < 0.0} {
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -repair_tns 100 \
      -max_utilization 80
  }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 10 -max_utilization 80 -max_buffer_percent 5
  set_dont_use $delay_cells
  rename design_is_routed {}
  rename design_is_routed_kept design_is_routed
  set repaired [corner_figures]
  dict for {corner values} $repaired {
    puts [format "clock_eco: after the hold repair, estimated %s setup %.1f ps, hold %.1f ps" $corner {*}$values]
  }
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
  set torn [tear_up [dict keys $names]]
  puts "clock_eco: $added hold cells added, $changed cells changed, [dict size $names] nets changed, $torn wires torn up"
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  global_route -end_incremental -allow_congestion
  write_db $groute_file
  puts "clock_eco: wrote $groute_file"
}
