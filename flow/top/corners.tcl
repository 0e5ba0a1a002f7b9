# Top back-end corners and reports

source $::env(FLOW_DIR)/common/kit.tcl

set top_corners {SS FF}

# Read the placed or routed top with a slow and a fast corner
# The PC macros have a typical view only, so it stands in at both corners and the SDC derates it.
proc top_read_design {odb} {
  kit_read_lefs
  read_lef $::env(CLUSTER_LEF)
  read_db $odb
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  define_corners {*}$::top_corners
  foreach corner $::top_corners {
    foreach lib [kit_libs $corner {LVT RVT SLVT}] { read_liberty -corner $corner $lib }
    foreach macro $::kit_macros { read_liberty -corner $corner [kit_macro_lib $macro] }
    read_liberty -corner $corner $::env(CLUSTER_LIB_$corner)
  }
  source $::kit_platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  # The placement stage's padding, which the detailed placer keeps in no database
  set_placement_padding -global -left 1 -right 1
}

# Read the SDC once the tree is built
# The port budgets take their reference pin from the propagated tree, so the SDC is read again.
proc top_read_sdc_propagated {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Late and early arrival of the clock at a pin, in ps
# A pin behind an inverting stage has no rising arrival, so the worst of both edges stands in.
proc clock_arrival {pin side} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} { set path [sta::vertex_worst_arrival_path $vertex $side] }
  if {$path eq "NULL" || $path eq ""} { error "no clock arrival at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}
proc late_clock_arrival {pin} { return [clock_arrival $pin max] }
proc early_clock_arrival {pin} { return [clock_arrival $pin min] }

# Clock pins of the top's own clk registers, macros left out
proc top_register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {$cell in [concat $::kit_macros rob_cluster]} continue
    lappend pins $pin
  }
  if {![llength $pins]} { error "no clk register found" }
  return $pins
}

# Mean, minimum and maximum of the late arrival over pins
# Registers behind the BIST clock gate get no arrival from OpenSTA while scan_en is held at 0,
# so pins without one are counted and left out.
proc arrival_spread {pins} {
  set times {}
  set missing 0
  foreach pin $pins {
    if {[catch {late_clock_arrival $pin} time]} { incr missing; continue }
    lappend times $time
  }
  if {![llength $times]} { error "no clock arrival at any of [llength $pins] pins" }
  if {$missing != $::arrival_missing} {
    puts "clock: [llength $times] pins timed, $missing without a clock arrival"
    set ::arrival_missing $missing
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set arrival_missing -1

# Partition clock insertion delay at SS, in ps
# The file holds one line "SS <ps>" for each corner, or a single number, which is then the SS figure.
proc read_partition_latency {file} {
  if {![file exists $file]} { error "missing partition clock latency $file" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^SS\s+([-0-9.eE+]+)} $line -> value]} { return $value }
    if {[regexp {^([-0-9.eE+]+)$} $line -> value]} { return $value }
  }
  error "no SS figure in $file"
}

# Setup and hold at each corner, into a report and the log
proc report_corners {stage handle} {
  foreach corner $::top_corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    set line [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $corner [expr {min(0.0, $setup)}] $tns [expr {min(0.0, $hold)}] $hold_tns]
    puts $handle $line
    puts "$stage: $line"
    puts $handle [format "%s setup_slack_ps %.1f hold_slack_ps %.1f" $corner $setup $hold]
  }
}

# Share of SLVT cells among the standard cells
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [expr {100.0 * $slvt / max(1, $cells)}]
}

# Paths into the partitions' retire-count and dispatch pins, repaired to a setup margin
# The top times each partition through its Liberty view, whose setup figures are taken at a sharp
# edge from a BUFx2 (design review L6), and which cannot give back the clock reconvergence that
# a loop path gets in flat timing. In run T19 flat timing read the retire loop 14.7 ps worse than
# the top's own timing (-14.4 against +0.3 ps) and a dispatch lane 47.0 ps worse, where a NAND2x1
# drove 230 ps of slew into a partition pin (record R18). The partition's ret_heads budget is the
# arrival that flat timing measures plus 55 ps of unshared skew and derate (doc/plan.rst,
# Partition port budgets), so the top delivers these pins a margin above met setup. The
# margin's derivation is in the plan. Only the cells on paths into these pins under the margin are
# open to the repair; every other cell is held with dont_touch while it runs, so that no path
# elsewhere is sized for a margin that it does not need.
set partition_input_margin 100
proc partition_input_pins {} {
  set pins [get_pins -quiet {u_cluster*/ret_heads* u_cluster*/disp_*}]
  if {[llength $pins] < 64} { error "partition inputs: found [llength $pins] ret_heads and disp_ pins" }
  return $pins
}
proc partition_input_slack {} {
  set ends [find_timing_paths -to [partition_input_pins] -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "partition inputs: no timed path into the partition pins" }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc repair_partition_inputs {label margin sequence} {
  set before [partition_input_slack]
  set cone {}
  set paths 0
  foreach path_end [find_timing_paths -to [partition_input_pins] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 100 -unique_paths_to_endpoint -slack_max $margin] {
    incr paths
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || $db_inst eq ""} continue
      if {[[$db_inst getMaster] getType] ne "CORE"} continue
      dict set cone [$db_inst getName] 1
    }
  }
  puts [format "%s: %d paths into the partition pins under %s ps, %d cells on them, worst %.1f ps" \
    $label $paths $margin [dict size $cone] $before]
  if {![dict size $cone]} { return [list $before $before 0 0] }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[dict exists $cone [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  set masters {}
  foreach name [dict keys $cone] {
    dict set masters $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  # The scan flops may take a stronger scan flop here: the kit's bar on SDF* keeps the repairs from
  # turning plain logic into scan flops, and sizing keeps a flop's function and pins. In T19 the
  # merger's target registers (SDFHx1) drove their fanout at 108 ps of slew on these paths.
  set scan_flops [get_lib_cells */SDFH*]
  unset_dont_use $scan_flops
  repair_timing -setup -setup_margin $margin -sequence $sequence -skip_pin_swap -repair_tns 100 -max_utilization 80
  set_dont_use $scan_flops
  foreach inst $held { $inst setDoNotTouch 0 }
  set changed 0
  dict for {name master} $masters {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "$label: repair_partition_inputs removed $name" }
    if {[[$inst getMaster] getName] ne $master} { incr changed }
  }
  set after [partition_input_slack]
  puts [format "%s: paths into the partition pins %.1f to %.1f ps, %d cells changed, %d held" \
    $label $before $after $changed [llength $held]]
  return [list $before $after [dict size $cone] $changed]
}
