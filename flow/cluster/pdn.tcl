# rob_cluster power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M6 straps inside the reserved bands are dropped, since pdngen keeps clear of the band obstructions.
# M5 straps of 0.216 um (run R8) left M4 shorts against the banks' supply vias that three tear-up
# rounds took from 4 markers to 14, so they stay at 0.12 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The pairs start 0.312 um from the core's west edge, so that the 33rd pair still fits inside its
# east edge. From 0.6 um the last VDD strap lay 2.1 um from that edge, and the head drivers at the
# east pins, under the south M6 band, fed over the M2 rails, read the partition's worst drop
# (0.427% at 70.6, 12.7 um in run R9). The shift of 0.288 um is a whole number of M3 and M5
# tracks, so the via stacks keep their place against the track grid.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.312
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the banks' M4 supply pins to the M5 straps above them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
