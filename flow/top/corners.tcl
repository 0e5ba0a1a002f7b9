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
