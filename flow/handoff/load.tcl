# Hand-off session set-up

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
if {![file exists $::env(ODB)]} { error "handoff: missing $::env(ODB)" }
if {$level eq "rob_top"} { source $::env(FLOW_DIR)/top/corners.tcl }

# Read the final database with the given corners
# The top is read as its back end reads it, with the partition's LEF and Liberty at each corner.
proc handoff_read_design {corners} {
  if {$::level eq "rob_top"} {
    set ::top_corners $corners
    top_read_design $::env(ODB)
    return
  }
  read_db $::env(ODB)
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner {LVT RVT SLVT}] { read_liberty -corner $corner $lib }
    foreach macro $::kit_macros { read_liberty -corner $corner [kit_macro_lib $macro] }
  }
}

# Stop on a view that is missing or empty
proc handoff_check_written {file} {
  if {![file exists $file]} { error "handoff: $file was not written" }
  if {[file size $file] == 0} { error "handoff: $file is empty" }
  puts "handoff: wrote $file ([file size $file] bytes)"
}
