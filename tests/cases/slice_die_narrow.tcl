# Slice settings with the die 6.048 um (112 sites) narrower, which the netlist
# fills past the utilization band

source $flow_dir/prf_slice.vars.tcl
lset DIE_SIZE 0 [expr {[lindex $DIE_SIZE 0] - 6.048}]
