# Top timing ECO, one round, in phases
# Each phase is a session of its own, run by eco_rounds.sh:
#   swap     (round 1 only) reads the input database and its SPEF, repairs setup by threshold swaps
#            alone, which keep every footprint, pin and wire, and writes ROUND_routed.odb;
#   repair   reads the input database and its SPEF, repairs, routes the changed nets globally and
#            writes ROUND_groute.odb and the round's state;
#   route    runs the detailed router on ROUND_groute.odb and writes ROUND_routed.odb, or, when the
#            router stops on a pin without an access point (DRT-1231), tears up that pin's net,
#            writes ROUND_groute.odb again and exits with status 3;
#   cleanup  routes the nets at new markers globally again and writes ROUND_groute.odb;
#   finish   checks antennas, extracts, reports and writes ROUND.odb.
# The detailed router runs once a session. In T19's round the router was run again in the session
# in which it had stopped on DRT-1231: the rerun counted 3,281 markers from its first third on, the
# same 3,281 stood after thirty passes and after a global reroute of the 1,859 nets that they
# named, and the router's first run had found none up to where it stopped.

source $::env(FLOW_DIR)/top/corners.tcl
set out_dir $::env(OUT_DIR)
set round $::env(ROUND)
set phase $::env(PHASE)
if {$phase ni {swap repair route cleanup finish}} { error "eco: unknown phase $phase" }
set prefix $out_dir/eco_round$round
set state_file ${prefix}_state.tcl
set times_file ${prefix}_times.txt
set groute_file ${prefix}_groute.odb
set routed_file ${prefix}_routed.odb
set drc_file ${prefix}_drc.rpt
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

proc step_done {name} {
  set seconds [expr {[clock seconds] - $::stage_start}]
  set handle [open $::times_file a]
  puts $handle [format "%-8s %-40s %6d" $::phase $name $seconds]
  close $handle
  puts [format "eco: round %d, %s, %s done at %d s" $::round $::phase $name $seconds]
}

# The round's state, kept between the phases
proc save_state {names} {
  set handle [open $::state_file a]
  foreach name $names { puts $handle [list set ::$name [set ::$name]] }
  close $handle
}
proc load_state {} {
  if {![file exists $::state_file]} { error "eco: missing state $::state_file" }
  uplevel #0 [list source $::state_file]
}

# The database of this phase
set in_file [dict get {swap {} repair {} route groute cleanup routed finish routed} $phase]
if {$phase in {swap repair}} {
  set in_file $::env(IN_ODB)
  file delete -force $state_file $times_file $groute_file $routed_file $drc_file \
    {*}[glob -nocomplain ${prefix}_drc_attempt*.rpt ${prefix}_drc_before_cleanup*.rpt]
} elseif {$in_file eq "groute"} {
  set in_file $groute_file
} else {
  set in_file $routed_file
}
if {![file exists $in_file]} { error "eco: missing database $in_file" }
puts "eco: round $round, $phase phase, reading $in_file"
top_read_design $in_file
set block [ord::get_db_block]
if {$phase in {swap repair finish}} {
  top_read_sdc_propagated
  set_dont_use $kit_dont_use
}

# Markers the routing stage left, the base of this stage's marker limit
proc route_markers {file} {
  if {![file exists $file]} { error "eco: missing routing report $file" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^drc_markers\s+(\d+)$} $text -> count]} { error "eco: no drc_markers line in $file" }
  return $count
}
set route_markers [route_markers $::env(ROUTE_REPORT)]
puts "eco: the routing stage left $route_markers router markers"

# Same layers and capacities as the routing stage
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15

proc corner_figures {} {
  set figures {}
  foreach corner $::top_corners {
    set scene [sta::find_scene $corner]
    dict set figures $corner [list \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  return $figures
}

proc corner_report {label} {
  set figures [corner_figures]
  dict for {corner values} $figures {
    lassign $values setup_wns setup_tns hold_wns hold_tns
    puts [format "eco: %-18s %s setup WNS %7.1f ps TNS %10.1f ps, hold WNS %6.1f ps TNS %8.1f ps" \
      $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  return $figures
}

# Footprint of a cell, the same for every threshold flavour
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# Pins over their slew limit at SS, parsed from the violator report; a line that is not understood
# stops the stage.
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner SS
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin slew]} {
      error "eco: slew report line not understood: $line"
    }
    dict set pins $pin $slew
  }
  return $pins
}

# cleanup-procs-begin
# A net named in a marker report: the report escapes brackets, which the database may not
proc find_marked_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL"} { error "eco: no net $name in the database" }
  return $net
}

proc marker_nets {file} {
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
    }
  }
  close $handle
  return $names
}

# Put the resized cells on the named nets back to their routing-stage master; returns the cells
proc revert_resized {names} {
  set reverted {}
  foreach name $names {
    set net [find_marked_net $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $::before_cells $inst_name] || $inst in $reverted} continue
      set old [lindex [dict get $::before_cells $inst_name] 0]
      set now [[$inst getMaster] getName]
      if {[footprint $old] eq [footprint $now]} continue
      set old_master [[ord::get_db] findMaster $old]
      if {$old_master eq "NULL" || [$old_master getWidth] > [[$inst getMaster] getWidth]} continue
      $inst swapMaster $old_master
      puts "eco: $inst_name back from $now to $old"
      lappend reverted $inst
    }
  }
  return $reverted
}

# Signal nets on the given cells, added to a list of names
proc nets_of {insts names} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $names} continue
      lappend names [$net getName]
    }
  }
  return $names
}

# Tear up the named nets and route them globally again; returns the number torn up
# In a session that reads a routed database, the incremental global router knows no net of the
# design, so it routes only nets created inside its session: a net whose wire alone was torn up
# kept its guides, and the detailed router followed them again (probe E16). Each named net is
# therefore replaced by a new net on the same pins, which takes the old name once it is routed.
proc reroute_globally {names} {
  set block [ord::get_db_block]
  set torn [tear_up $names]
  global_route -start_incremental
  set renewed {}
  foreach name $names {
    set net [find_marked_net $name]
    if {[$net isSpecial]} continue
    set name [$net getName]
    set fresh [odb::dbNet_create $block "${name}_eco_reroute"]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    lappend renewed $fresh $name
  }
  global_route -end_incremental -allow_congestion
  foreach {fresh name} $renewed {
    if {![$fresh rename $name]} { error "eco: the rerouted net [$fresh getName] cannot take the name $name" }
  }
  return $torn
}

# Nets at markers on M6 inside the reserved M6 bands, the block's M6 obstructions
proc band_marker_nets {file} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend bands [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
                        [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names {}
  set number {(-?[0-9.]+)}
  foreach violation [regexp -all -inline -indices -line {^\s*violation type:.*$} $text] {
    set start [expr {[lindex $violation 1] + 1}]
    set next [string first "violation type:" $text $start]
    set body [string range $text $start [expr {$next < 0 ? [string length $text] : $next - 1}]]
    set pattern "bbox\\s*=\\s*\\(\\s*$number\\s*,\\s*$number\\s*\\)\\s*-\\s*\\(\\s*$number\\s*,\\s*$number\\s*\\)\\s*on Layer\\s+(\\S+)"
    if {![regexp $pattern $body -> x1 y1 x2 y2 layer]} {
      error "eco: a marker in $file without a box: [string trim $body]"
    }
    if {$layer ne "M6"} continue
    set inside 0
    foreach band $bands {
      lassign $band bx1 by1 bx2 by2
      if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { set inside 1 }
    }
    if {!$inside || ![regexp {srcs:\s*([^\n]*)} $body -> sources]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
    }
  }
  return $names
}

# Route the named nets globally again below M6; returns the number torn up
# The global router puts vias through a layer that has no capacity, since it models no via
# resource, so a guide may climb from M5 to M7 inside a reserved M6 band. The via's M6 pad then
# shorts into the band, and the detailed router keeps it there: in T26 the short on _02469_
# stood through two clean-ups, which tore the net up and routed it again on its old guides. A
# net with a port above M5 keeps the full range.
proc reroute_below_bands {names} {
  set low {}
  set full {}
  foreach name $names {
    set net [find_marked_net $name]
    set high 0
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { set high [expr {max($high, [[$box getTechLayer] getRoutingLevel])}] }
      }
    }
    if {$high <= 5} { lappend low $name } else { lappend full $name }
  }
  set torn 0
  if {[llength $full]} { set torn [reroute_globally $full] }
  if {[llength $low]} {
    set_routing_layers -signal M2-M5 -clock M4-M5
    incr torn [reroute_globally $low]
    set_routing_layers -signal M2-M7 -clock M4-M7
    puts "eco: [llength $low] nets at markers in the M6 bands routed globally on M2 to M5: $low"
  }
  return $torn
}
# cleanup-procs-end
# Tear up the wires of the named nets; returns the number torn up
proc tear_up {names} {
  set count 0
  foreach name $names {
    set net [find_marked_net $name]
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr count }
  }
  return $count
}

proc drc_count {file} {
  if {![file exists $file]} { error "eco: the router wrote no marker report $file" }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Read the input's parasitics and record its timing, cells and nets
# The starting figures come from the input's SPEF, because extraction in this session would drop
# the router's patches from the database that is written at the end.
proc record_start {} {
  foreach corner $::top_corners { read_spef -corner $corner $::env(IN_SPEF) }
  step_done "read_spef"
  set ::start [corner_report "start"]
  set ::start_hold_ff [lindex [dict get $::start FF] 2]
  set ::inputs_start [partition_input_slack]
  set ::slew_start [dict size [slew_pins]]
  set ::before_cells {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set ::before_cells [$inst getName] \
      [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  set ::before_nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set ::before_nets [$net getName] [net_pins $net]
  }
}

# ---------------------------------------------------------------- swap
# Setup repair by threshold swaps alone, with no wire torn up and no detailed route
# A swap between the L, R and SL flavours of a cell keeps its footprint and pin shapes, so the
# routed wires and the extracted parasitics stay valid. On T19's routing-stage database this
# took SS setup from -100.8 to -10.9 ps with 428 swaps, estimate and extraction alike, while two
# rounds that also resized cells and added hold buffers ended in detailed routes that left
# thousands of markers in the north pin strip (record R18). Pin swaps are left out, since they
# change a net's pins. Every cell, pin and net is checked to be as it was.
if {$phase eq "swap"} {
  record_start
  set slew_before [slew_pins]

  rename design_is_routed design_is_routed_kept
  proc design_is_routed {args} { return 0 }
  repair_timing -setup -sequence vt_swap -skip_pin_swap -repair_tns 100 -max_utilization 80
  step_done "repair_timing threshold swaps"
  # The paths into the partitions' retire-count and dispatch pins, to their margin (corners.tcl)
  repair_partition_inputs "eco" $partition_input_margin vt_swap
  rename design_is_routed {}
  rename design_is_routed_kept design_is_routed
  step_done "repair_timing threshold swaps into the partition pins"

  # The repair resizes some cells even so (in T19, input16998 from BUFx4f_ASAP7_75t_L to
  # BUFx6f_ASAP7_75t_SL). Such a cell goes back to its own size in the flavour that the repair
  # chose, or to its old master where that flavour has no such cell.
  set kept_size 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} continue
    set old_master [lindex [dict get $before_cells $name] 0]
    set master [[$inst getMaster] getName]
    if {[footprint $old_master] eq [footprint $master]} continue
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
    set target [[ord::get_db] findMaster [footprint $old_master]_ASAP7_75t_$flavour]
    if {$target eq "NULL"} { set target [[ord::get_db] findMaster $old_master] }
    if {![$inst swapMaster $target]} { error "eco: swapMaster $name to [$target getName] failed" }
    puts "eco: $name kept at its size, $master to [$target getName] (was $old_master)"
    incr kept_size
  }
  puts "eco: $kept_size resized cells kept at their size"

  # Undo the swaps that cost hold
  # A faster flavour shortens the early paths through a cell as well. In T25's first round the
  # swaps took FF hold from -14.1 to -16.1 ps, from bist_active_reg into u_pc_bank7's write data
  # through an AO21 swapped to SLVT, and the round stopped on its hold check. Every swapped cell
  # on a hold path below the round's floor, or loading a net of such a path, goes back to its old
  # master, until no such path holds one.
  set hold_floor $start_hold_ff
  foreach corner $top_corners {
    set hold_floor [expr {min($hold_floor, [lindex [dict get $start $corner] 2])}]
  }
  set unswapped 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set names {}
    foreach corner $top_corners {
      foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_floor \
                          -group_path_count 10000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
          set pins_here [list $pin]
          set nets [get_nets -quiet -of_objects $pin]
          if {[llength $nets]} { set pins_here [get_pins -quiet -of_objects $nets] }
          foreach other $pins_here {
            set inst [$other instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set db_inst [sta::sta_to_db_inst $inst]
            if {$db_inst eq "NULL" || $db_inst eq ""} continue
            dict set names [$db_inst getName] 1
          }
        }
      }
    }
    set reverted 0
    foreach name [dict keys $names] {
      if {![dict exists $before_cells $name]} continue
      set inst [$block findInst $name]
      set old_master [lindex [dict get $before_cells $name] 0]
      if {[[$inst getMaster] getName] eq $old_master} continue
      if {![$inst swapMaster [[ord::get_db] findMaster $old_master]]} { error "eco: swapMaster $name back to $old_master failed" }
      incr reverted
    }
    puts [format "eco: hold pass %d, %d cells on or loading hold paths under %.1f ps, %d swaps undone" $pass [dict size $names] $hold_floor $reverted]
    incr unswapped $reverted
    if {!$reverted} break
  }
  puts "eco: $unswapped swaps undone for hold"
  set repaired [corner_report "estimate"]
  set inputs_estimate [partition_input_slack]
  set slew_after [slew_pins]

  # Check that only flavours changed
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} { error "eco: the swap round added $name" }
    lassign [dict get $before_cells $name] old_master x y orient
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] now_x now_y
    if {[footprint $old_master] ne [footprint $master]} { error "eco: the swap round resized $name from $old_master to $master" }
    if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} { error "eco: the swap round moved $name" }
    if {$old_master ne $master} { incr swapped }
  }
  if {[llength [$block getInsts]] != [dict size $before_cells]} { error "eco: the swap round removed cells" }
  set net_count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr net_count
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      error "eco: the swap round changed the pins of $name"
    }
  }
  if {$net_count != [dict size $before_nets]} { error "eco: the swap round changed the number of nets" }
  puts "eco: $swapped cells swapped in threshold only, no cell added, removed, resized or moved, no net changed"

  set slvt_limit 10.0
  set share [slvt_share]
  puts [format "eco: SLVT share %.1f%%" $share]
  if {$share > $slvt_limit} { error "eco: SLVT share $share% is above $slvt_limit%" }

  # The input's wires and markers stand
  set in_drc $::env(IN_DRC)
  set markers [drc_count $in_drc]
  file copy -force $in_drc $drc_file
  write_db $routed_file
  set added 0
  set removed 0
  set resized 0
  set moved 0
  set unwired 0
  set slew_resized 0
  set repeaters 0
  set dirty_count 0
  save_state {route_markers start start_hold_ff repaired inputs_start inputs_estimate before_cells added removed resized swapped moved share
              unwired slew_start slew_before slew_after slew_resized repeaters dirty_count markers}
  puts "eco: wrote $routed_file, $markers router markers as in $in_drc"
  step_done "write"
}

# ---------------------------------------------------------------- repair
if {$phase eq "repair"} {

record_start

# Open the incremental global route, so that moved and new cells' nets get new guides
global_route -start_incremental
step_done "global_route -start_incremental"

# Keep the extracted parasitics through the repair
# On a routed database repair_timing re-estimates every net that it touches from the guides that
# the detailed router saved, which reach no load, and the global router then destroys those nets'
# wires. T15's stage estimated SS -64.4 ps that way, and its extraction read -166.6 ps. With the
# routed check answered false for the repair, a resized cell's nets keep their extracted wires
# and parasitics, which predicted T15's extraction within 1.5 ps on every net whose pins stayed.
rename design_is_routed design_is_routed_kept
proc design_is_routed {args} { return 0 }

# No slew repair here
# In run T14 this stage began with repair_design, whose new buffers (load and long-wire
# buffers) drive long nets across the congested channel at u_cluster0's east edge. After thirty
# router passes all 11 markers left lay on four of those nets, shorts into the partition's
# obstructions among them, against the routing stage's 1. The slew repair stays at global route.

# Repair setup by sizing and threshold swap
# Buffering, cloning, load splitting and pin swaps are left out, because their new or changed nets
# would have no extracted parasitics to keep. SLVT is open to the failing paths, within the budget
# checked below. A round of its own after set_dont_use and unset_dont_use took no SLVT cell in
# T15 (0.0%), nor did the placement and tree stages' SLVT rounds, which the partition's ECO stage,
# with SLVT open from the start, does take (3.9% in R6).
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -repair_tns 100 \
  -max_utilization 80
step_done "repair_timing sizing"
repair_partition_inputs "eco" $partition_input_margin vt_swap,sizeup
step_done "repair_timing sizing into the partition pins"
corner_report "after sizing"

# Slew repair by driver sizing
# T18's sign-off found 17 pins over the 0.32 ns limit at SS, on six nets that each had a small
# driver (BUFx2, BUFx3, INVx1, an SDFHx1's QN) on 43 to 119 um of routed wire: the routing stage
# repairs slew on global routes only. New buffers stay out of this stage (above), so the driver
# of each such net takes the smallest stronger master of its family and threshold flavour that
# brings the net's pins inside the limit, or else the strongest up to four times its drive.
# Masters that the kit bars keep their size, except a scan flop (SDFH), which may take a
# stronger scan flop: the bar keeps the repairs from turning plain logic into scan flops.
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $worst} { set worst $value }
    }
  }
  return $worst
}
proc drive_of {master} {
  if {![regexp {^([A-Z0-9]+)x(p?)([0-9]+)[a-z]*_ASAP7_75t_(L|R|SL)$} $master -> base point digits flavour]} { return {} }
  set drive [expr {$point eq "p" ? double("0.$digits") : double($digits)}]
  return [list $base $drive $flavour]
}
set slew_before [slew_pins]
# Aim 10% inside the limit, since the resized driver's nets are routed again.
set slew_limit [expr {0.9 * [sta::time_sta_ui 0.32e-9]}]
set slew_nets {}
dict for {pin slew} $slew_before {
  set net [get_nets -of_objects [get_pins $pin]]
  dict set slew_nets [get_full_name $net] 1
}
set slew_resized 0
foreach name [dict keys $slew_nets] {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { puts "eco: slew on $name, driven by a port, left"; continue }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {$inst eq "NULL" || $inst eq ""} { error "eco: no database instance for the driver of $name" }
  set master [[$inst getMaster] getName]
  set barred 0
  foreach pattern $kit_dont_use { if {[string match $pattern $master]} { set barred 1 } }
  set family [drive_of $master]
  if {![llength $family] || ($barred && [lindex $family 0] ne "SDFH")} {
    puts "eco: slew on $name, driver [$inst getName] ($master) kept"
    continue
  }
  lassign $family base drive flavour
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_family [drive_of [$other getName]]
      if {![llength $other_family]} continue
      lassign $other_family other_base other_drive other_flavour
      if {$other_base ne $base || $other_flavour ne $flavour || $other_drive <= $drive || $other_drive > 4 * $drive} continue
      set other_barred 0
      foreach pattern $kit_dont_use { if {[string match $pattern [$other getName]]} { set other_barred 1 } }
      if {!$other_barred || $base eq "SDFH"} { lappend candidates [list $other_drive $other] }
    }
  }
  set start_slew [net_worst_slew $net]
  set chosen ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set other [lindex $candidate 1]
    if {![$inst swapMaster $other]} { error "eco: swapMaster [$inst getName] to [$other getName] failed" }
    set chosen [$other getName]
    if {[net_worst_slew $net] <= $slew_limit} break
  }
  if {$chosen eq ""} { puts "eco: slew on $name, no stronger master for $master"; continue }
  incr slew_resized
  puts [format "eco: slew on %s: %s %s to %s, worst slew %.1f to %.1f ps" $name [$inst getName] $master $chosen \
    $start_slew [net_worst_slew $net]]
}
set slew_after [slew_pins]
puts "eco: slew pins over the limit at SS: [dict size $slew_before] before, [dict size $slew_after] after $slew_resized drivers resized"
step_done "slew driver sizing"

# Repeaters on the nets that driver sizing leaves over the slew limit
# In T25 the pins that sizing did not mend lay on long wires beside the PC table: net15121 ran
# from (87, 102) to one load at (84, 213) um, and a BUFx12f on it still gave 609.9 ps of slew at
# SS. repair_design judges a net by its own estimate of the wire, on which such a net passes, so
# with only those nets free it inserted 1 buffer on 6 nets (design review L23). Here each such
# net gets repeaters at explicit positions: the loads at least half the farthest load's distance
# from the driver move to the last repeater, and the repeaters stand evenly on the line from the
# driver to those loads' centre, each moved along that line to the nearest point outside every
# block and its halo. A wire's slew grows with the square of its length, so a net at s times the
# limit takes ceil(sqrt(s)) - 1 repeaters, at least 1 and at most 3. The new cells are legalized
# and their nets routed with the rest of the round's changes; a net still over the limit after
# extraction gets more repeaters in the next round. Clock nets and nets on ports are left.
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
if {$repeater_master eq "NULL"} { error "eco: no master BUFx6f_ASAP7_75t_L for the repeaters" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set core [$block getCoreArea]
proc repeater_free {x y} {
  set width [$::repeater_master getWidth]
  set height [$::repeater_master getHeight]
  if {$x < [$::core xMin] || $y < [$::core yMin] || $x + $width > [$::core xMax] || $y + $height > [$::core yMax]} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} { return 0 }
  }
  return 1
}
# The point nearest to fraction t of the line from (x0, y0) to (x1, y1) where a repeater fits
proc repeater_point {x0 y0 x1 y1 t} {
  for {set step 0} {$step <= 50} {incr step} {
    foreach sign {1 -1} {
      set u [expr {$t + $sign * $step * 0.01}]
      if {$u <= 0.0 || $u >= 1.0} continue
      set x [expr {round($x0 + $u * ($x1 - $x0))}]
      set y [expr {round($y0 + $u * ($y1 - $y0))}]
      if {[repeater_free $x $y]} { return [list $x $y] }
    }
  }
  return {}
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
set slew_sized [slew_pins]
set repeater_nets {}
set repeater_db_nets {}
dict for {pin slew} $slew_sized {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  if {$net eq "" || $net eq "NULL"} { error "eco: no database net at the slew pin $pin" }
  set name [$net getName]
  set worst [expr {[dict exists $repeater_nets $name] ? max([dict get $repeater_nets $name], $slew) : $slew}]
  dict set repeater_nets $name $worst
  dict set repeater_db_nets $name $net
}
set repeaters 0
set repeater_index 0
while {[$block findInst eco_rep_${round}_$repeater_index] ne "NULL"} { incr repeater_index }
dict for {name slew} $repeater_nets {
  set net [dict get $repeater_db_nets $name]
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    puts "eco: slew on $name, a clock net or a net on a port, no repeater"
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || ![llength $loads]} { puts "eco: slew on $name, no driver or no load, no repeater"; continue }
  lassign [iterm_xy $driver] dx dy
  set farthest 0
  foreach iterm $loads {
    lassign [iterm_xy $iterm] lx ly
    set farthest [expr {max($farthest, abs($lx - $dx) + abs($ly - $dy))}]
  }
  set far {}
  set cx 0.0
  set cy 0.0
  foreach iterm $loads {
    lassign [iterm_xy $iterm] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) >= 0.5 * $farthest} {
      lappend far $iterm
      set cx [expr {$cx + $lx}]
      set cy [expr {$cy + $ly}]
    }
  }
  set cx [expr {$cx / [llength $far]}]
  set cy [expr {$cy / [llength $far]}]
  set limit_ps [expr {[sta::time_sta_ui 0.32e-9]}]
  set count [expr {min(3, max(1, int(ceil(sqrt($slew / $limit_ps))) - 1))}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set point [repeater_point $dx $dy $cx $cy [expr {double($k) / ($count + 1)}]]
    if {[llength $point]} { lappend points $point }
  }
  if {![llength $points]} { puts "eco: slew on $name, no free point on the line to its loads, no repeater"; continue }
  # A chain from the driver's net to the far loads
  set feed $net
  set placed {}
  foreach point $points {
    set inst_name eco_rep_${round}_$repeater_index
    set net_name ${inst_name}_net
    incr repeater_index
    if {[$block findNet $net_name] ne "NULL" || [$block findInst $net_name] ne "NULL"} { error "eco: name $net_name is taken" }
    set inst [odb::dbInst_create $block $repeater_master $inst_name]
    lassign $point x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block $net_name]
    $out setSigType SIGNAL
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $out
    set feed $out
    lappend placed [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr repeaters
  }
  foreach iterm $far { $iterm disconnect; $iterm connect $feed }
  puts [format "eco: slew on %s, %.1f ps: %d repeaters at %s um for %d of %d loads, from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $name $slew [llength $points] [join $placed {, }] [llength $far] [llength $loads] \
    [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}
set slew_after [slew_pins]
puts "eco: slew pins over the limit at SS: [dict size $slew_sized] after sizing, [dict size $slew_after] after $repeaters repeaters on [dict size $repeater_nets] nets (new nets not yet routed)"
step_done "slew repeaters"

# Restore the hold margin
# The repair target sits 2 ps above the starting FF margin, so that re-extraction of the rerouted
# nets does not take hold below its start, and at least 8 ps: T17's sign-off read -1.1 ps at FF on
# input paths (disp_pc to slot_pc) from a target of 2 ps, and the flat timing read the same
# paths 5.5 ps worse than the top's sign-off.
set hold_target [expr {max($start_hold_ff + 2.0, 8.0)}]
set hold_now 1e9
dict for {corner values} [corner_figures] { set hold_now [expr {min($hold_now, [lindex $values 2])}] }
if {$hold_now < $hold_target} {
  repair_timing -hold -hold_margin $hold_target -max_utilization 80 -max_buffer_percent 5
  step_done "repair_timing hold"
}
set repaired [corner_report "estimate"]
set inputs_estimate [partition_input_slack]
rename design_is_routed {}
rename design_is_routed_kept design_is_routed

# Stop above the SLVT budget
set slvt_limit 10.0
set share [slvt_share]
puts [format "eco: SLVT share %.1f%%" $share]
if {$share > $slvt_limit} { error "eco: SLVT share $share% is above $slvt_limit%" }

# Legalize the new and resized cells only
# Cells with an unchanged footprint are locked, so their wires stay valid, and get their
# status back afterwards. A threshold swap keeps the footprint and the pin shapes.
proc unchanged {inst} {
  set name [$inst getName]
  if {![dict exists $::before_cells $name]} { return 0 }
  lassign [dict get $::before_cells $name] master x y orient
  lassign [$inst getLocation] now_x now_y
  return [expr {[footprint $master] eq [footprint [[$inst getMaster] getName]] &&
                $x == $now_x && $y == $now_y && $orient eq [$inst getOrient]}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
step_done "detailed_placement"

# Count the changes
set added 0
set resized 0
set swapped 0
set moved 0
set dirty_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before_cells $name]} {
    incr added
    lappend dirty_cells $inst
    continue
  }
  lassign [dict get $before_cells $name] old_master x y orient
  lassign [$inst getLocation] now_x now_y
  if {[footprint $old_master] ne [footprint $master]} {
    incr resized
    lappend dirty_cells $inst
  } elseif {$old_master ne $master} {
    incr swapped
  }
  if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
    incr moved
    if {[footprint $old_master] eq [footprint $master]} { lappend dirty_cells $inst }
  }
}
set removed 0
dict for {name values} $before_cells {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: $added cells added, $removed removed, $resized resized, $swapped swapped in threshold only, $moved moved"

# Tear up the wires that no longer fit
# A net is rerouted when its pin list changed or one of its cells was resized or moved. A threshold
# swap keeps the wires.
set dirty_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set dirty_nets $name 1
  }
}
foreach inst $dirty_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set dirty_nets [$net getName] 1
  }
}
# Route the nets at the input database's markers again too
# The stage reroutes only what it changed, and T19's routing stage left 15 markers (shorts into
# u_cluster0 at its east edge and into a PC macro at its pins) on nets that it did not touch.
# Their wires are torn up here, so that they get new global routes with the changed nets.
set in_drc $::env(IN_DRC)
if {![file exists $in_drc]} { error "eco: missing marker report $in_drc" }
set input_marker_nets [marker_nets $in_drc]
foreach name $input_marker_nets { dict set dirty_nets [[find_marked_net $name] getName] 1 }
puts "eco: [llength $input_marker_nets] signal nets at the markers of $in_drc: $input_marker_nets"

set torn 0
foreach name [dict keys $dirty_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name to tear up" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr torn }
}
puts "eco: [dict size $dirty_nets] nets changed, $torn wires torn up"
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "eco: $unwired signal nets without a wire before the reroute"

global_connect
global_route -end_incremental -allow_congestion
step_done "global_route -end_incremental"

# Keep the input's nets at M6 band markers below M6
set band_nets [band_marker_nets $in_drc]
if {[llength $band_nets]} {
  reroute_below_bands $band_nets
  step_done "global_route below the M6 bands"
}

write_db $groute_file
save_state {route_markers start start_hold_ff repaired inputs_start inputs_estimate before_cells added removed resized swapped moved share
            unwired slew_start slew_before slew_after slew_resized repeaters}
set handle [open $state_file a]
puts $handle [list set ::dirty_count [dict size $dirty_nets]]
close $handle
puts "eco: wrote $groute_file"
step_done "write"
}

# ---------------------------------------------------------------- route
# As in the routing stage, the router stops at thirty passes. Each attempt keeps its own marker
# report. A pin without an access point (DRT-1231) on a net that was not torn up ends the
# attempt: that net's wires are torn up too (its global route stays) and the next session routes
# again.
if {$phase eq "route"} {
  set attempt $::env(ATTEMPT)
  set attempt_drc ${prefix}_drc_attempt$attempt.rpt
  file delete -force $attempt_drc $drc_file $routed_file
  if {[catch {tee -variable route_log [list detailed_route -output_drc $attempt_drc -droute_end_iter 30 \
                                         -save_guide_updates -verbose 1]} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![llength $pins]} { error "eco: detailed_route failed: $message" }
    set names {}
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$slash < 0 || $inst eq "NULL"} { error "eco: detailed_route failed at pin $pin" }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at pin $pin" }
      lappend names [[$iterm getNet] getName]
    }
    set torn [tear_up $names]
    puts "eco: attempt $attempt stopped at [expr {[llength $pins] / 2}] pins without access, $torn nets torn up: $names"
    if {!$torn} { error "eco: the nets at the pins without access had no wires to tear up: $names" }
    write_db $groute_file
    step_done "attempt $attempt stopped on DRT-1231"
    exit 3
  }
  set markers [drc_count $attempt_drc]
  file copy -force $attempt_drc $drc_file
  write_db $routed_file
  puts "eco: attempt $attempt: $markers router DRC markers, wrote $routed_file"
  set handle [open $state_file a]
  puts $handle [list set ::markers $markers]
  close $handle
  set handle [open ${prefix}_figures_route.txt w]
  puts $handle "markers $markers"
  close $handle
  step_done "detailed_route attempt $attempt"
}

# ---------------------------------------------------------------- cleanup
# Clean up the route's markers
# In T17 a marker on net12493, whose load had been resized from INVx1 to INVx2, became a short
# at sign-off, and tearing up the net alone twice left the same 2 markers (probe E12). So the
# first clean-up puts the cells on the marked nets whose footprint the repair changed back to
# their routing-stage master, where that is no wider, and tears up the marked nets, which the
# detailed router then routes again from their guides. The second routes the marked nets
# globally again. Nets at markers in the M6 bands are routed globally again below M6 in both.
# The next route phase runs the detailed router. A round that still leaves more markers than the
# routing stage is not kept (eco_rounds.sh).

# Status 4: no marked net had a wire to tear up.
if {$phase eq "cleanup"} {
  load_state
  set cleanup $::env(CLEANUP)
  set names [marker_nets $drc_file]
  set reverted {}
  if {$cleanup == 1} { set reverted [revert_resized $names] }
  set names [nets_of $reverted $names]
  set band_nets [band_marker_nets $drc_file]
  file rename -force $drc_file ${prefix}_drc_before_cleanup$cleanup.rpt
  set other [lmap name $names { if {$name in $band_nets} continue; set name }]
  if {$cleanup == 1} { set torn [tear_up $other] } else { set torn [reroute_globally $other] }
  incr torn [reroute_below_bands $band_nets]
  puts "eco: clean-up $cleanup: $markers markers, [llength $reverted] cells back to their routing-stage master, $torn of [llength $names] nets torn up and routed again: $names, [llength $band_nets] of them at markers in the M6 bands"
  if {!$torn} { exit 4 }
  write_db $groute_file
  step_done "clean-up $cleanup"
}

# ---------------------------------------------------------------- finish
if {$phase eq "finish"} {
load_state
# Markers
# More markers than the routing stage left are reported in the figures, and the round driver
# then does not keep the round.
if {$markers > $route_markers} {
  puts "eco: WARNING $markers DRC markers remain, more than the routing stage's $route_markers, see $drc_file"
} elseif {$markers > 0} {
  puts "eco: WARNING $markers DRC markers remain, as many as the routing stage left, see $drc_file"
}

set antenna_nets [check_antennas -report_file ${prefix}_antenna.rpt]
if {$antenna_nets > 0} { error "eco: $antenna_nets antenna violations, see ${prefix}_antenna.rpt" }

# Extract and read the parasitics at each corner
set spef_file ${prefix}.spef
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $spef_file
foreach corner $top_corners { read_spef -corner $corner $spef_file }
step_done "extraction"
set final [corner_report "extracted"]
set inputs_extracted [partition_input_slack]
puts [format "eco: paths into the partition pins %.1f ps estimated, %.1f ps extracted, margin %s ps" $inputs_estimate $inputs_extracted $partition_input_margin]
set slew_extracted [slew_pins]
puts "eco: slew pins over the limit at SS after extraction: [dict size $slew_extracted]"

# Report
set report_file ${prefix}_report.txt
set handle [open $report_file w]
puts $handle "rob_top timing ECO round $round: extracted at the start, estimated after the repair, extracted after the reroute"
puts $handle ""
puts $handle [format "%-22s %6s %10s %10s %10s" "" corner start estimate extracted]
foreach corner $top_corners {
  foreach index {0 1 2 3} label {"setup WNS (ps)" "setup TNS (ps)" "hold WNS (ps)" "hold TNS (ps)"} {
    puts $handle [format "%-22s %6s %10.1f %10.1f %10.1f" $label $corner \
      [lindex [dict get $start $corner] $index] [lindex [dict get $repaired $corner] $index] \
      [lindex [dict get $final $corner] $index]]
  }
}
puts $handle ""
puts $handle [format "%-32s %8d" "cells added" $added]
puts $handle [format "%-32s %8d" "cells removed" $removed]
puts $handle [format "%-32s %8d" "cells resized" $resized]
puts $handle [format "%-32s %8d" "threshold swaps only" $swapped]
puts $handle [format "%-32s %8d" "cells moved" $moved]
puts $handle [format "%-32s %8d" "nets rerouted" $dirty_count]
puts $handle [format "%-32s %8.1f" "SLVT share (%)" $share]
puts $handle [format "%-32s %8d" "router DRC markers" $markers]
puts $handle [format "%-32s %8d" "router DRC markers before" $route_markers]
puts $handle [format "%-32s %8d" "nets without a wire" $unwired]
puts $handle [format "%-32s %8d" "slew pins at SS, start" [dict size $slew_before]]
puts $handle [format "%-32s %8d" "slew pins at SS, estimate" [dict size $slew_after]]
puts $handle [format "%-32s %8d" "slew pins at SS, extracted" [dict size $slew_extracted]]
puts $handle [format "%-32s %8d" "drivers resized for slew" $slew_resized]
puts $handle [format "%-32s %8d" "slew repeaters" $repeaters]
puts $handle ""
puts $handle "phase    step                                     seconds into the phase"
set times [open $times_file]
puts -nonewline $handle [read $times]
close $times
close $handle
puts [exec cat $report_file]
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > ${prefix}_paths_SS.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > ${prefix}_paths_FF.txt

# Figures for the round driver
set handle [open ${prefix}_figures.txt w]
puts $handle [format "estimate_setup_wns_ss %.1f" [lindex [dict get $repaired SS] 0]]
puts $handle [format "extracted_setup_wns_ss %.1f" [lindex [dict get $final SS] 0]]
puts $handle [format "extracted_setup_tns_ss %.1f" [lindex [dict get $final SS] 1]]
puts $handle [format "start_inputs_ss %.1f" $inputs_start]
puts $handle [format "estimate_inputs_ss %.1f" $inputs_estimate]
puts $handle [format "extracted_inputs_ss %.1f" $inputs_extracted]
puts $handle "inputs_margin $partition_input_margin"
puts $handle "start_slew_pins_ss $slew_start"
puts $handle "extracted_slew_pins_ss [dict size $slew_extracted]"
puts $handle "markers $markers"
puts $handle "route_markers $route_markers"
close $handle

# Stop when hold lost margin
# Every corner must keep its starting hold slack or the FF corner's, whichever is lower.
foreach corner $top_corners {
  set floor [expr {min([lindex [dict get $start $corner] 2], $start_hold_ff)}]
  set hold [lindex [dict get $final $corner] 2]
  if {$hold < $floor} {
    error [format "eco: hold at %s is %.1f ps, below its start of %.1f ps" $corner $hold $floor]
  }
}

file rename -force $routed_file ${prefix}.odb
puts "eco: wrote ${prefix}.odb"
step_done "round"
}
