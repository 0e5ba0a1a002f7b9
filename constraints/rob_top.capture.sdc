# rob_top, capture mode

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# At-speed capture: the clock mux passes clk, scan_en selects the functional inputs and the
# reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The PC macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# Flat timing (scripts/flat_timing.tcl) gives ::top_port_reference, the register that the top's
# own sign-off took for each clock: over the flat design the mean would count the partitions'
# registers too, and move every port budget by the difference.
if {[info exists ::top_port_reference]} {
  foreach clock_name {clk tck} {
    if {![dict exists $::top_port_reference $clock_name]} { error "no reference register given for $clock_name" }
  }
  set port_clock [list -clock clk -reference_pin [get_pins [dict get $::top_port_reference clk]]]
  set tap_clock [list -clock tck -reference_pin [get_pins [dict get $::top_port_reference tck]]]
} else {
  set port_clock [at_mean_arrival clk]
  set tap_clock [at_mean_arrival tck]
}

# Rename: dispatch and committed map
set rename_in [get_ports -filter "direction == input" {disp_* cmap_*}]
set rename_out [get_ports -filter "direction == output" {disp_* cmap_*}]
set_input_delay {*}$port_clock -max 530 $rename_in
set_input_delay {*}$port_clock -min 0 $rename_in
set_output_delay {*}$port_clock -max 590 $rename_out
set_output_delay {*}$port_clock -min 0 $rename_out

# Execution units: writeback and flush
set execution_in [get_ports {wb* flush_*}]
set_input_delay {*}$port_clock -max 470 $execution_in
set_input_delay {*}$port_clock -min 0 $execution_in

# Retire port, commit token and free list
set retire_out [get_ports {ret_* commit_*}]
set_output_delay {*}$port_clock -max 590 $retire_out
set_output_delay {*}$port_clock -min 0 $retire_out
set_output_delay {*}$port_clock -max 470 [get_ports free_*]
set_output_delay {*}$port_clock -min 0 [get_ports free_*]

# TAP and test pins
# The tester drives its inputs at the falling edge of tck and samples tdo 5 ns before the rising edge.
set test_in [get_ports {tms tdi test_mode scan_en}]
set_input_delay {*}$tap_clock -max 10000 $test_in
set_input_delay {*}$tap_clock -min 0 $test_in
set_output_delay {*}$tap_clock -max 5000 [get_ports tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tdo]

# Scan chain ends
# Outside shift the chain ends sit on clk flops, so they keep core budgets rather than tck ones.
set_input_delay {*}$port_clock -max 470 [get_ports scan_in*]
set_input_delay {*}$port_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$port_clock -max 590 [get_ports scan_out*]
set_output_delay {*}$port_clock -min 0 [get_ports scan_out*]

# Resets
# The tester drives rst_n straight into the core reset here, as it drives the execution inputs.
set_input_delay {*}$port_clock -max 470 [get_ports rst_n]
set_input_delay {*}$port_clock -min 0 [get_ports rst_n]

# rst_n is set while clk is stopped and holds still through the two capture pulses (test
# protocol), so no pulse launches a change of rst_n: its paths into the reset synchronizer, the
# registers' reset logic (the commit map's D pins among them) and the disp_ready feedthrough all
# settle while clk is stopped. The scan simulation stops on any change of rst_n during the
# pulses. In func and bist, where rst_n is asynchronous, its paths keep their bound.
set_false_path -from [get_ports rst_n]

# trst_n is asynchronous. Its paths end in the TAP's asynchronous clears and the trst_n
# synchronizer, so bound them to one clk cycle and skip hold.
set_max_delay -ignore_clock_latency 1176 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk and tck
# The BIST start and done levels cross through rob_sync, and the fail bits are held while done
# crosses. Bound every crossing to one clk cycle so that no stage sees a long wire, and skip hold.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
