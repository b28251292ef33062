# Slice global placement

source [file join [file dirname [info script]] slice_setup.tcl]
source $flow_dir/slice_checks.tcl

read_views slow
read_db $results/1_floorplan.odb
read_flow_constraints
set_dont_use $DONT_USE_CELLS
set_wires

global_placement -timing_driven -density $PLACE_DENSITY

# Chains by placement, a buffer at every input port, then the buffer trees
# (the scan enable's too) and legal rows
source $flow_dir/scan_stitch.tcl
buffer_ports -inputs -buffer_cell $PORT_BUFFER
estimate_parasitics -placement
set_max_fanout $SCAN_ENABLE_MAX_FANOUT [current_design]
repair_design
global_connect
detailed_placement

# Checks
check_constraints
check_macros
check_supplies
check_buffer_tree $SCAN_ENABLE $SCAN_ENABLE_MAX_FANOUT

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog -remove_cells $TAP_CELL_NAME $results/2_place.v

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
source $flow_dir/slice_crossings.tcl
report_column_crossings $SRAM_MASTER
global_route -allow_congestion -verbose

# Supply drop estimate, fed at the supply pins. The activity is a guess
# until the workload's is read in, and the SRAMs draw what their view gives.
set_power_activity -input -activity 0.2
report_power
analyze_power_grid -net VDD
analyze_power_grid -net VSS
