# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and TopMetal1 straps, the straps being the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAM supplies are Metal4 stripes that the core grid never reaches. Metal5 straps across each SRAM
# pick them up and meet the TopMetal1 straps above. They are narrow because Metal5 is the only layer on which
# signals cross the column, and placed so that no VDD strap ends on the gap between the SRAM's periphery
# (VDD!) and array (VDDARRAY!) supplies in either orientation.
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 14.0 -pitch 32.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
