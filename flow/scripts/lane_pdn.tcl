add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, with the M6 straps as the lane's supply pins. The M5
# straps are offset so that a pair stands in the 4.9 um of rows east of the context store, and
# so that they line up with the top's own M5 straps next to the lane.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
if {[info exists ::env(LANE_M5_PITCH)]} {
  set m5_pitch $::env(LANE_M5_PITCH)
} else {
  set m5_pitch 2.7
}
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [expr {fmod(1.644, $m5_pitch)}]
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# memories: their M4 supply bars meet M5 straps of their own, six pairs at a 1.08 um pitch
# that keep 1.1 um clear of both edges, where the signal pins lie. With only the lane's 5.4 um
# straps, one pair crossed each memory, and the context store's 4 mW read 1.02% of drop
# against the lane's 0.4% (run lane-route-2).
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.2 \
  -number_of_straps 6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
