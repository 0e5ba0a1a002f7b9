# rob_cluster, scan shift mode

# Clock
# The top's clock mux passes tck to the clock port in shift.
create_clock -name clk -period 20000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The banks have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Heads, at the loads that the top hangs on them
# Each is the largest load of its port over the four copies in run T15, plus 20% (doc/plan.rst).
set_load 48 [get_ports head_entry*]
set_load 47 [get_ports head_valid*]
set_load 33 [get_ports head_done*]
set_load 32 [get_ports head_exc*]
set_load 24 [get_ports head_cause*]

# Budgets count from the mean clock arrival at the registers
# The ports keep their functional budgets, which bound the same wires at the slower clock.
source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk]

# Retire loop: heads out, retired heads back in the same cycle
set_output_delay {*}$port_clock -max 940 [get_ports head_*]
set_output_delay {*}$port_clock -min 0 [get_ports head_*]
set_input_delay {*}$port_clock -max 905 [get_ports ret_heads*]
set_input_delay {*}$port_clock -min 0 [get_ports ret_heads*]

# Dispatch lanes, through the top's router
# The router sits between the top's dispatch register and these pins, so the lanes
# take the launch and top windows in full and the partition registers them at the pins.
set_input_delay {*}$port_clock -max 905 [get_ports disp_*]
set_input_delay {*}$port_clock -min 0 [get_ports disp_*]

# Flush, BIST start and scan from top registers
set from_top [get_ports {flush_valid flush_seq* bist_start scan_en scan_in*}]
set_input_delay {*}$port_clock -max 430 $from_top
set_input_delay {*}$port_clock -min 0 $from_top

# Reset, from the top's port through the bypassed synchronizer
set_input_delay {*}$port_clock -max 790 [get_ports rst_n]
set_input_delay {*}$port_clock -min 0 [get_ports rst_n]

# Writeback, wired from the top's ports
set_input_delay {*}$port_clock -max 645 [get_ports wb_*]
set_input_delay {*}$port_clock -min 0 [get_ports wb_*]

# Flush and BIST results and scan out, all from flops, to top registers
set to_top [get_ports {flush_done flush_freed* bist_done bist_fail* scan_out*}]
set_output_delay {*}$port_clock -max 940 $to_top
set_output_delay {*}$port_clock -min 0 $to_top
