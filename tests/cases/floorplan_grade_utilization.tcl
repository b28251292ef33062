# The 1.0 GHz grade's slice settings with the utilization set to 50%, for the floorplan
# check's bad-input run on the grade's placed slice

source [file join [file dirname [info script]] .. .. flow prf_slice_1ghz.vars.tcl]
set CORE_UTILIZATION 50
