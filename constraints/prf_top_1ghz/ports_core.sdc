# Port budgets of the functional and capture modes at 1.0 GHz (Timing constraints, Speed
# grade at 1.0 GHz)

source /opt/signoff/sdc.tcl

# Core clock: scheduler, write-back and operand pins keep the specification's budgets,
# since the scheduler's and the lanes' registers and wires do not get faster with this block
set outside [at_mean_arrival core_clk]

set requests [get_ports {req_* mask_req_* rst_n clk_axi_en}]
set_input_delay {*}$outside -max 640 $requests
set_input_delay {*}$outside -min 0 $requests

set results [get_ports {wb_* mask_wb_*}]
set_input_delay {*}$outside -max 530 $results
set_input_delay {*}$outside -min 0 $results

set operands [get_ports {opnd_* mask_opnd_* replay*}]
set_output_delay {*}$outside -max 590 $operands
set_output_delay {*}$outside -min 0 $operands

# ready and mask_replay go to the scheduler beside replay, so they share its budget.
set_output_delay {*}$outside -max 590 [get_ports {ready mask_replay*}]
set_output_delay {*}$outside -min 0 [get_ports {ready mask_replay*}]

# Scan ports, a quarter of the period
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# AXI clock at 500 MHz: the specification's 40% share of its cycle, 800 ps, on both sides
set outside [at_mean_arrival axi_clk]

set axi_inputs [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$outside -max 800 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 800 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports axi_* -filter "direction == output"]
