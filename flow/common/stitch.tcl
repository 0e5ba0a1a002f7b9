# Scan chain stitching by placement

set stitch_block [ord::get_db_block]
set stitch_db [ord::get_db]
set stitch_dbu [$stitch_block getDbUnitsPerMicron]
set stitch_design [$stitch_block getName]
set stitch_lockup_master [$stitch_db findMaster DLLx1_ASAP7_75t_R]
set stitch_band_rows 4

proc stitch_um {value} { return [expr {double($value) / $::stitch_dbu}] }

proc stitch_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Name the clock root behind a clock net
# The trace passes buffers, inverters and clock gates and stops at a port or any other driver,
# such as the clock mux.
proc stitch_clock_root {net} {
  set start $net
  if {[info exists ::stitch_roots($start)]} { return $::stitch_roots($start) }
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { break }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq {}} { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
    set net [$input getNet]
  }
  set ::stitch_roots($start) [$net getName]
  return [$net getName]
}

# Order flops by row bands, alternating direction
# Bands are numbered from the low_y end when from_low is set. The first band runs from west
# to east when west_first is set.
proc stitch_serpentine {flops from_low west_first} {
  set band_height [expr {$::stitch_band_rows * 0.27 * $::stitch_dbu}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int(floor($y / $band_height))}]
    if {!$from_low} { set band [expr {-$band}] }
    lappend keyed [list $band $x $flop]
  }
  set bands [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  set order {}
  set eastward $west_first
  foreach band $bands {
    set members [lsearch -all -inline -index 0 -integer $keyed $band]
    set members [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members { lappend order [lindex $item 2] }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Split flops into equal groups, halving along the axes in turn
proc stitch_split {flops count axes} {
  if {$count == 1} { return [list $flops] }
  set axis [lindex $axes 0]
  set index [expr {$axis eq "x" ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr {[lindex [$a getLocation] $index] - [lindex [$b getLocation] $index]}
  }} $index] $flops]
  set low_count [expr {$count / 2}]
  set cut [expr {([llength $sorted] * $low_count + $count / 2) / $count}]
  set rest [concat [lrange $axes 1 end] $axis]
  return [concat \
    [stitch_split [lrange $sorted 0 [expr {$cut - 1}]] $low_count $rest] \
    [stitch_split [lrange $sorted $cut end] [expr {$count - $low_count}] $rest]]
}

# Find or make the output net of a chain element
proc stitch_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::stitch_block "scan_[string map {. _ \\ {} [ _ ] _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the tie and buffers left without loads
proc stitch_sweep {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} { return }
    if {$driver eq {}} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|INV)} $master]} { return }
    set input [expr {[string match TIE* $master] ? "NULL" : [$inst findITerm A]}]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Add a lockup latch on the clock of the element before it
proc stitch_lockup {chain data_net clock_net location} {
  set name scan_lockup_${chain}_[incr ::stitch_lockup_count]
  set latch [odb::dbInst_create $::stitch_block $::stitch_lockup_master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $::stitch_block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return [list $latch $output]
}

# Drive a pin of every instance from buffers placed at their groups' centres
proc stitch_fan_out {net insts pin fanout master prefix} {
  set groups [stitch_split $insts [expr {max(1, ([llength $insts] + $fanout - 1) / $fanout)}] {x y}]
  set buffers {}
  foreach group $groups {
    set name ${prefix}_[llength $buffers]
    set buffer [odb::dbInst_create $::stitch_block [$::stitch_db findMaster $master] $name]
    set output [odb::dbNet_create $::stitch_block ${name}_y]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $output
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

# List the scan flops and the flops left off the chains
set stitch_flops {}
set stitch_unscanned {}
foreach inst [$stitch_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend stitch_flops $inst
  } elseif {[string match DFF* $master]} {
    set reason [expr {[$inst findITerm SETN] ne "NULL" || [$inst findITerm RESETN] ne "NULL" ? "asynchronous" : "synchronizer"}]
    lappend stitch_unscanned [list [$inst getName] $master $reason]
  }
}

# Find the chain ends
# At the top every chain runs through a segment of top flops into one partition chain, chain
# i into u_cluster(i/2) at scan_in[i%2]. The partition's own chains come from its report.
set stitch_chain_count 0
while {[$stitch_block findBTerm "scan_in\[$stitch_chain_count\]"] ne "NULL"} { incr stitch_chain_count }
if {$stitch_chain_count == 0} { error "stitch: $stitch_design has no scan_in ports" }
set stitch_partitions {}
foreach inst [$stitch_block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} { lappend stitch_partitions $inst }
}
set stitch_partition_chains [dict create]
if {[llength $stitch_partitions]} {
  if {![info exists ::env(CLUSTER_CHAINS)]} { error "stitch: $stitch_design holds partitions, but CLUSTER_CHAINS is not set" }
  set report [open $::env(CLUSTER_CHAINS)]
  while {[gets $report line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "chain"} continue
    dict set stitch_partition_chains [lindex $fields 1] [lrange $fields 2 end]
  }
  close $report
  puts "stitch: read [dict size $stitch_partition_chains] partition chains from $::env(CLUSTER_CHAINS)"
}
puts "stitch: $stitch_design: [llength $stitch_flops] scan flops on $stitch_chain_count chains,\
  [llength $stitch_unscanned] flops off the chains"

# Group the flops
# A partition splits its flops by height, both chains starting at the scan pins' side. The top
# splits its flops into the column's quadrants, so that each segment ends next to its partition.
set stitch_targets {}
for {set chain 0} {$chain < $stitch_chain_count} {incr chain} {
  if {[llength $stitch_partitions]} {
    set partition [$stitch_block findInst u_cluster[expr {$chain / 2}]]
    if {$partition eq "NULL"} { error "stitch: no partition u_cluster[expr {$chain / 2}] for chain $chain" }
    set entry [$partition findITerm "scan_in\[[expr {$chain % 2}]\]"]
    lappend stitch_targets [stitch_centre $entry]
  } else {
    lappend stitch_targets [stitch_centre [lindex [[$stitch_block findBTerm "scan_in\[$chain\]"] getBPins] 0]]
  }
}
if {[llength $stitch_partitions]} {
  set stitch_groups [stitch_split $stitch_flops $stitch_chain_count {x y x}]
} else {
  set stitch_groups [stitch_split $stitch_flops $stitch_chain_count {y}]
}

# Give each chain the nearest free group
set stitch_free [lsearch -all $stitch_groups *]
set stitch_chain_groups {}
foreach target $stitch_targets {
  lassign $target target_x target_y
  set best {}
  foreach index $stitch_free {
    set group [lindex $stitch_groups $index]
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $group {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set distance [expr {abs($sum_x / [llength $group] - $target_x) + abs($sum_y / [llength $group] - $target_y)}]
    if {$best eq {} || $distance < [lindex $best 1]} { set best [list $index $distance] }
  }
  lappend stitch_chain_groups [lindex $stitch_groups [lindex $best 0]]
  set stitch_free [lsearch -all -inline -not $stitch_free [lindex $best 0]]
}

# Order each group
# A partition chain starts at the end of its group nearest the scan pins. A top segment ends at
# the band nearest its partition's scan input, running towards it.
set stitch_orders {}
foreach group $stitch_chain_groups target $stitch_targets {
  lassign $target target_x target_y
  set ys [lmap flop $group { lindex [$flop getLocation] 1 }]
  set xs [lmap flop $group { lindex [$flop getLocation] 0 }]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set mid_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set target_east [expr {$target_x > $mid_x}]
  if {[llength $stitch_partitions]} {
    set from_low [expr {abs($target_y - $low_y) > abs($target_y - $high_y)}]
    set band_height [expr {$stitch_band_rows * 0.27 * $stitch_dbu}]
    set band_count [llength [lsort -unique [lmap y $ys { expr {int(floor($y / $band_height))} }]]]
    set west_first [expr {$band_count % 2 ? $target_east : !$target_east}]
  } else {
    set from_low [expr {abs($target_y - $low_y) <= abs($target_y - $high_y)}]
    set west_first [expr {!$target_east}]
  }
  lappend stitch_orders [stitch_serpentine $group $from_low $west_first]
}

# Release the temporary tie, which the placement stage holds dont_touch
set stitch_tie_net [$stitch_block findNet scan_si_tie]
if {$stitch_tie_net ne "NULL"} { $stitch_tie_net setDoNotTouch 0 }

# Stitch each chain
set stitch_lockup_count 0
set stitch_rows {}
set stitch_members {}
set stitch_wire 0.0
for {set chain 0} {$chain < $stitch_chain_count} {incr chain} {
  set order [lindex $stitch_orders $chain]
  set scan_in [$stitch_block findBTerm "scan_in\[$chain\]"]
  set scan_out [$stitch_block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} { error "stitch: $stitch_design has scan_in\[$chain\] but no scan_out\[$chain\]" }
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $stitch_block "scan_in_net_$chain"]
    $scan_in connect $source
  }
  set previous_clock {}
  set previous_clock_net {}
  set previous_location [stitch_centre [lindex [$scan_in getBPins] 0]]
  set clocks {}
  set lockups 0
  set position 0

  # Link the flops in order, with a lockup latch wherever the clock root changes
  foreach flop $order {
    set clock_net [[$flop findITerm CLK] getNet]
    set clock [stitch_clock_root $clock_net]
    if {$previous_clock ne {} && $clock ne $previous_clock} {
      lassign [stitch_lockup $chain $source $previous_clock_net [$flop getLocation]] latch source
      lappend stitch_members [list $chain - [$latch getName] lockup $previous_clock]
      incr lockups
    }
    if {$clock ne [lindex $clocks end]} { lappend clocks $clock }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    lassign [$flop getLocation] x y
    set stitch_wire [expr {$stitch_wire + abs($x - [lindex $previous_location 0]) + abs($y - [lindex $previous_location 1])}]
    set previous_location [list $x $y]
    lappend stitch_members [list $chain $position [$flop getName] flop $clock]
    incr position
    set source [stitch_output_net $flop QN]
    set previous_clock $clock
    set previous_clock_net $clock_net
  }
  set first_name [expr {[llength $order] ? [[lindex $order 0] getName] : "-"}]
  set last_name [expr {[llength $order] ? [[lindex $order end] getName] : "-"}]
  set length $position
  set partition_name -

  # Enter the partition chain through a lockup latch
  # The latch (DLLx1, open while its clock is low) closes at the top clock's rising edge and holds
  # the last top flop's old bit through the high phase, so the partition's later rising edge
  # still takes the old bit and not the one the top flop has just launched.
  if {[llength $stitch_partitions]} {
    set partition [$stitch_block findInst u_cluster[expr {$chain / 2}]]
    set partition_chain [expr {$chain % 2}]
    if {![dict exists $stitch_partition_chains $partition_chain]} {
      error "stitch: the partition report has no chain $partition_chain"
    }
    set inner [dict get $stitch_partition_chains $partition_chain]
    set partition_name [$partition getName]
    set partition_clock "$partition_name/[dict get $inner clocks]"
    lassign [stitch_lockup $chain $source $previous_clock_net [$partition getLocation]] latch source
    set entry [$partition findITerm "scan_in\[$partition_chain\]"]
    lassign [stitch_centre $entry] x y
    $latch setLocation [expr {$x < [lindex $previous_location 0] ? $x + round(2 * $stitch_dbu) : $x - round(3 * $stitch_dbu)}] $y
    lappend stitch_members [list $chain - [$latch getName] lockup $previous_clock]
    incr lockups
    set old [$entry getNet]
    $entry disconnect
    if {$old ne "NULL"} { stitch_sweep $old }
    $entry connect $source
    lappend stitch_members [list $chain $position "$partition_name/scan_in\[$partition_chain\]" partition $partition_clock]
    set position [expr {$position + [dict get $inner length]}]
    incr lockups [dict get $inner lockups]
    lappend clocks $partition_clock
    set last_name "$partition_name/[dict get $inner last]"
    if {$first_name eq "-"} { set first_name "$partition_name/[dict get $inner first]" }
    set source [stitch_output_net $partition "scan_out\[$partition_chain\]"]
  }

  # Drive the scan output
  set old [$scan_out getNet]
  if {$old ne $source} {
    $scan_out disconnect
    if {$old ne "NULL"} { stitch_sweep $old }
    $scan_out connect $source
  }
  lappend stitch_rows [list $chain $position [llength $order] $partition_name $first_name $last_name $lockups [join $clocks >]]
  puts [format "stitch: chain %d: %d flops (%d here), %d lockup latches, clocks %s" \
    $chain $position [llength $order] $lockups [join $clocks >]]
}

# Buffer the scan enable by location
# Timing repair leaves scan_en alone while case analysis holds it, so the scan flops get their
# own two-level tree here. The clock gates and the clock mux stay on the port's net.
set stitch_enable [[$stitch_block findBTerm scan_en] getNet]
set stitch_leaves [stitch_fan_out $stitch_enable $stitch_flops SE 24 BUFx4_ASAP7_75t_R scan_en_leaf]
set stitch_trunks [stitch_fan_out $stitch_enable $stitch_leaves A 16 BUFx8_ASAP7_75t_R scan_en_trunk]
puts "stitch: scan_en drives [llength $stitch_flops] scan flops through [llength $stitch_trunks] trunk and\
  [llength $stitch_leaves] leaf buffers"

# Drop the temporary tie
if {$stitch_tie_net ne "NULL"} {
  set left 0
  foreach iterm [$stitch_tie_net getITerms] {
    if {[$iterm isInputSignal]} { incr left }
  }
  if {$left} { error "stitch: $left scan inputs are still on scan_si_tie" }
  foreach iterm [$stitch_tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $stitch_tie_net
}

# Check the balance
set stitch_lengths [lmap row $stitch_rows { lindex $row 1 }]
set stitch_longest [tcl::mathfunc::max {*}$stitch_lengths]
set stitch_shortest [tcl::mathfunc::min {*}$stitch_lengths]
set stitch_spread [expr {100.0 * ($stitch_longest - $stitch_shortest) / $stitch_longest}]
puts [format "stitch: lengths %d to %d (%.2f%%), %d lockup latches added, %.0f um of scan wire between flops" \
  $stitch_shortest $stitch_longest $stitch_spread $stitch_lockup_count [stitch_um $stitch_wire]]
if {$stitch_spread > 5.0} { error [format "stitch: chain lengths differ by %.2f%%, over 5%%" $stitch_spread] }

# Write the chain report and the order
set report [open $::env(OUT_DIR)/scan_chains.txt w]
puts $report "# Scan chains of $stitch_design, from flow/common/stitch.tcl"
foreach row $stitch_rows {
  lassign $row chain length here partition first last lockups clocks
  puts $report "chain $chain length $length here $here partition $partition first $first last $last lockups $lockups clocks $clocks"
}
foreach item $stitch_unscanned {
  lassign $item name master reason
  puts $report "unscanned $name master $master reason $reason"
}
close $report
set order_file [open $::env(OUT_DIR)/scan_order.txt w]
puts $order_file "# chain position instance kind clock"
foreach member $stitch_members { puts $order_file [join $member " "] }
close $order_file
puts "stitch: wrote $::env(OUT_DIR)/scan_chains.txt and scan_order.txt"
