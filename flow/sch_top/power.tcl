source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Band cells: M1 and M2 rails and M5 straps, which are cut over the partitions.
# Whole die: M6 and M7 straps, fed at M7 where the chip grid lands.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen stacks V6 cuts 34 nm apart, under the 45 nm that the DRC deck asks for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# memories: M4 supply pins to the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram7_256x34 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

# partitions: M5 supply pins to the M6 straps
define_pdn_grid -name partitions -macro -cells sch_port
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT)
