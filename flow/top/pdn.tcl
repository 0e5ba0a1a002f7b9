# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Column rails, straps and the mesh to the bumps
# M5 takes the partition's narrow, dense straps. With 0.408 um straps on a 5.4 um pitch (run T10),
# each M2 rail's via stack up to M5 left a 0.408 um pad on M3 and M4, and the detailed router's
# first two passes left 9,331 M3 shorts and spacing violations against the supply nets, all within
# the straps' width. The PC macros then land on about four strap pairs each instead of one and a half.
# M8 and M9 are wide and dense because M9 is thin. Cut pitches keep V6 and V8 arrays at the deck's spacing.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Centre one M5 pair on the column's centre line, so that the rows between the inner PC macros get their vias.
# Each rail's via stack leaves a 90 nm M3 pad under the strap's centre. With the centre off the M3 track
# grid (0.009 um plus 36 nm steps), the pads came 1 or 11 nm from the wire on the next free track
# against the 18 nm rule, and T13's and T15's last router marker sat on one of them. The pair's centres
# are put on M3 tracks, 8 tracks apart, which leaves every pad exactly 18 nm from that wire.
set m5_offset [expr {fmod($column_centre - $core_inset - 0.144, 2.16)}]
set m5_centre [expr {$core_inset + $m5_offset}]
set m5_offset [expr {$m5_offset + 0.009 + round(($m5_centre - 0.009) / 0.036) * 0.036 - $m5_centre}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.168 -pitch 2.16 -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land M7 on the partitions' M6 supply pins
# The partitions draw most of the current, so M7 is twice as dense over them as over the column.
define_pdn_grid -name partition -macro -cells rob_cluster -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# Reach the PC macros' M4 supply pins from M5
define_pdn_grid -name pc_table -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid pc_table -layers {M4 M5}

pdngen
