# Layout settings of the 1.0 GHz grade's third top base: the second base's settings (the
# grade's outline, pins, slice places, grid, bumps, scan and spare plan, the tree views
# and trim that give the slices' registers the top's mean clock arrival, and its hold
# margins), on the grade's second slice base. The tree views are measured again on that
# slice (make b3-tree-views).

source [file join [file dirname [info script]] prf_top_1ghz_base2.vars.tcl]
