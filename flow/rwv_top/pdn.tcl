# Power grid of rwv_top: Metal1 rails, TopMetal1 straps between the partitions, TopMetal2 straps across the
# whole die that are also the supply pins and land on the partitions' TopMetal1 pins, Metal5 over the banks.
# TopMetal2 straps stay 4 um wide, under the 5 um above which their neighbours would need 5 um of space.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the partitions block TopMetal1, so its straps stop at them
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -spacing 21.2 -offset 10.0 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 40.0 -spacing 16.0 -offset 8.0 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: TopMetal2 alone over them, joined to their TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells rwv_part -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# History banks: Metal5 across their upright Metal4 supply pins, tied to the TopMetal1 straps above. A
# pitch of 30 um still crosses the short pins of the periphery twice, and leaves the top's signals most
# of Metal5 over the SRAMs, which a pitch of 10 um had taken 40% of.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 30.0 -spacing 3.0 -offset 3.0 -starts_with POWER
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
