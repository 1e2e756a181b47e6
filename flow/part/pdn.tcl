# supplies: the macros' array and periphery supplies join the core's
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails and the TopMetal1 straps, which are the partition's
# supply pins, VSS a quarter pitch and VDD three quarters of a pitch in
set pitch $::env(GRID_STRAP_PITCH)
set width $::env(GRID_STRAP_WIDTH)
set layer $::env(GRID_STRAP_LAYER)
define_pdn_grid -name core -voltage_domains CORE -pins $layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $layer -nets VSS -width $width -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_stripe -grid core -layer $layer -nets VDD -width $width -pitch $pitch -offset [expr {3 * $pitch / 4}]

# Rail stacks keep to ten cuts across, the width of a 4 um strap. The straps are 12 um wide for the
# top's drop, and full-width stacks under them would block three times the Metal2 and Metal4 tracks.
add_pdn_connect -grid core -layers [list Metal1 $layer] -max_columns 10

# macro grid: Metal5 straps across the macros' upright Metal4 supply pins,
# tied up to the TopMetal1 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 3.0 -spacing 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $layer]
