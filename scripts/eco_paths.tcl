# Setup at SS and hold at FF at the pins that an ECO changed, in one mode, from the
# final database and its parasitics

source [file join [file dirname [info script]] .. flow top_setup.tcl]

read_corners
read_db $::env(DB)
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set result [open $::env(RESULT) w]
foreach pattern $::env(PINS) {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    close $result
    error "no pin matches $pattern"
  }
  foreach {kind corner} {max slow min fast} {
    set path [find_timing_paths -path_delay $kind -to $pins -corner $corner]
    if {[llength $path] == 0} {
      puts $result [format "%-44s %s %-4s unconstrained" $pattern $kind $corner]
      continue
    }
    puts $result [format "%-44s %s %-4s slack %7.1f ps from %s" $pattern $kind $corner \
      [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] startpoint]]]
  }
}
close $result
