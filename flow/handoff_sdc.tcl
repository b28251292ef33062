# Constraints of one mode as the timer holds them on the finished top, written to
# stand alone

source [file join [file dirname [info script]] top_setup.tcl]

# The reference pins of the port budgets are chosen over all three corners
set MACRO_LIBS(typical) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(SLICE_VIEWS)/prf_slice_typical.lib]
read_corners {slow typical fast}
read_db $::env(DB)
set ::clock_tree_built 1
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC)
write_sdc $::env(OUT).part

# The timer names the library of the driving cell, that of the slow corner, which a
# session at another corner does not have. The cell alone names it at every corner.
set in [open $::env(OUT).part]
set text [read $in]
close $in
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set out [open $::env(OUT) w]
puts -nonewline $out $text
close $out
file delete $::env(OUT).part
puts "driving cells: $count written without their library"
