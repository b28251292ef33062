# Port budgets on core_clk at 1.0 GHz, derived from the top's (Timing constraints, Speed
# grade at 1.0 GHz). The wires, buffers and registers between the top's pins or broadcast
# registers and the slice do not get faster with the clock, so each budget keeps the
# 850 MHz grade's value in picoseconds and the slice gets the shorter period.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# North edge: reset, addresses, selects and BIST start from the top's broadcast
# registers, 280 um of buffered M7 away at slice 3
set north_inputs [get_ports {rst_n rd_en* rd_addr* wr_en* wr_addr* wr_sel* sel_opnd* bist_start}]
set_input_delay {*}$outside -max 330 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# North edge: BIST results to the top's sequencer registers
set north_outputs [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -max 260 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# West edge: write-back data, 530 ps at the top's pins and a port buffer beside them
set_input_delay {*}$outside -max 580 [get_ports {wb_data0* wb_data1*}]
set_input_delay {*}$outside -min 0 [get_ports {wb_data0* wb_data1*}]

# East edge: operands, 590 ps at the top's pins and a port buffer beside them
set_output_delay {*}$outside -max 640 [get_ports opnd_data*]
set_output_delay {*}$outside -min 0 [get_ports opnd_data*]

# Scan ports, a quarter of the period as at the top
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
