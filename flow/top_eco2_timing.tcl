# ECO 2 before routing: setup at SS and hold at FF through the patch and its taps, on
# estimated wires, for the start and the patched database alike

source [file join [file dirname [info script]] top_setup.tcl]

read_corners
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values
estimate_parasitics -placement

# The patch names its spare cells and tapped nets
set spares {}
set taps {}
set file [open $::env(ECO_EDITS)]
foreach line [split [read $file] \n] {
  if {[regexp {^eco_connect \{(spare_\S+)\} (\w+) \{(\S+)\}$} $line -> cell pin net]} {
    lappend spares $cell
    if {$pin ni {Y QN} && ![string match $::env(ECO_PREFIX)_* $net]} {
      lappend taps $net
    }
  }
}
close $file
set spares [lsort -unique $spares]
set taps [lsort -unique $taps]
if {[llength $spares] == 0} {
  error "no spare cell in $::env(ECO_EDITS)"
}

proc worst {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args]
  if {[llength $paths] == 0} {
    return untimed
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# A tap is timed through the loads that its net had before, so that it shows what the
# new wire and pin cost the old paths
set result [open $::env(RESULT) w]
foreach net $taps {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {![string match spare_* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  # An old next value that only the patch reads now is timed through the patch's cells
  if {[llength $loads] == 0} {
    continue
  }
  set drivers [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set driver [expr {[llength $drivers] == 1 ? [get_full_name [lindex $drivers 0]] : "port"}]
  puts $result [format "tap %s %s setup %s hold %s" $net $driver [worst max slow -through $loads] [worst min fast -through $loads]]
}
if {$::env(PATCHED)} {
  foreach cell $spares {
    set outputs [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    puts $result [format "spare %s %s setup %s hold %s" $cell [get_property [get_cells $cell] ref_name] [worst max slow -through $outputs] [worst min fast -through $outputs]]
  }
  report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells $spares] -filter "direction == output"] \
    -format full_clock_expanded -digits 1
  report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells $spares] -filter "direction == output"] \
    -format full_clock_expanded -digits 1
}
close $result
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
