# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top's own cells: Metal1 rails under TopMetal1 straps in the spine and the band, and a TopMetal2
# mesh over the whole die, which the chip's mesh feeds at its west and east ends
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# slices: their TopMetal1 supply pins join the TopMetal2 mesh where it crosses them. the halo keeps
# the top's TopMetal1 straps out of the channels, where they would end in stubs beside the slices.
define_pdn_grid -name slices -macro -cells rpe_slice -voltage_domains CORE -grid_over_boundary -halo {10 10 10 10}
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
