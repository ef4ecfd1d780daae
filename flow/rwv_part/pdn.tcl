# Power grid of rwv_part: Metal1 rails, TopMetal1 straps that are also the supply pins, Metal5 over the log SRAM

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the TopMetal1 straps run the full height so that the top's TopMetal2 can land on them anywhere
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -spacing 21.2 -offset 10.0 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Log SRAM: Metal5 across its upright Metal4 supply pins, tied to the TopMetal1 straps above
define_pdn_grid -name log_sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid log_sram -layer Metal5 -width 2.0 -pitch 10.0 -spacing 3.0 -offset 3.0 -starts_with POWER
add_pdn_connect -grid log_sram -layers {Metal4 Metal5}
add_pdn_connect -grid log_sram -layers {Metal5 TopMetal1}
