# Timing model of the finished top at one corner, in functional mode

source [file join [file dirname [info script]] top_setup.tcl]
set corner $::env(CORNER)

# The slices' own view of each corner; the flow's typical list stands in the slow one
set MACRO_LIBS(typical) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(SLICE_VIEWS)/prf_slice_typical.lib]

# The model counts an input's driving cell into each of its arcs, the clock's too,
# so it is written from a copy of the constraints without them.
set sdc_dir $results_dir/model_sdc_$corner
file mkdir $sdc_dir
foreach source [glob [file dirname $::env(SDC)]/*.sdc] {
  set in [open $source]
  set out [open $sdc_dir/[file tail $source] w]
  foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $out $line
    }
  }
  close $in
  close $out
}

read_views $corner
read_db $::env(DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $sdc_dir/[file tail $::env(SDC)]
read_spef $::env(SPEF)
report_clock_properties

write_timing_model -library_name prf_top_$corner -cell_name $DESIGN $::env(OUT).part
file rename -force $::env(OUT).part $::env(OUT)
