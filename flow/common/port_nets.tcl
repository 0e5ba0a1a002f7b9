# Input port nets held out of hold repair
#
# Each buffered input port drives one input buffer next to its pin. Hold repair would otherwise
# put its delay cells between the pin and that buffer, wherever the path needs them, so that the
# pin drives a long wire inside the block. The block's timing view gives an input's setup and
# hold as single values that do not see the slew from the top, and in run T17's flat timing a
# dispatch input driven across such a wire by the top arrived 57 ps later than the top's
# sign-off had it through the view. Held dont_touch, the port nets keep one short load, and the
# delay cells go behind the input buffer.

# Set dont_touch on the net of every input port whose only load is a buffer; returns the nets
proc hold_port_nets_untouched {} {
  set block [ord::get_db_block]
  set held {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    if {![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  if {![llength $held]} { error "port_nets: no buffered input port found" }
  puts "port_nets: [llength $held] input port nets held dont_touch for hold repair"
  return $held
}

# Release the nets that hold_port_nets_untouched returned
proc release_port_nets {held} {
  foreach net $held { $net setDoNotTouch 0 }
}
