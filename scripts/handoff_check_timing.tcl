# The hand-off netlists, parasitics and one mode's constraints read back in the timer at
# one corner: both levels linked, each slice by its own SPEF, the constraints alone

source flow/libraries.tcl
set corner $::env(CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set result [open $::env(RESULT).part w]
set problems {}

proc note {line} {
  global result
  puts $line
  puts $result $line
}

# Constraints that stand alone: nothing sourced, no procedure of the sign-off command,
# every budget a number on a named clock
set file [open $::env(CONSTRAINTS)]
set text [read $file]
close $file
set number 0
set budgets 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*(source|package|load)\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival|/opt/} $line]} {
    lappend problems "line $number does not stand alone: [string range $line 0 80]"
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    incr budgets
    if {![regexp {^set_(input|output)_delay [-0-9.]+ -clock \[get_clocks \{\S+\}\] } $line]} {
      lappend problems "line $number is no plain delay on a named clock: [string range $line 0 80]"
    }
  }
}
note "constraints $::env(CONSTRAINTS): $number lines, $budgets port delays"

read_lef -tech $TECH_LEF
foreach lef [concat [cell_lefs] $::env(SRAM_LEFS)] {
  read_lef -library $lef
}
foreach lib [concat [cell_libs $corner] $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier prf_top
note "netlists: [llength [get_cells -hierarchical *]] instances linked"

# Any warning while the parasitics or the constraints are read fails the check
proc read_quietly {what args} {
  global problems
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    lappend problems "$what: $message"
  }
  foreach line [regexp -all -inline -line {^.*(?:\[WARNING [A-Z]+-[0-9]+\]|\[ERROR [A-Z]+-[0-9]+\]|Warning:).*$} $text] {
    lappend problems "$what: $line"
  }
}

read_quietly "parasitics $::env(TOP_SPEF)" read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_quietly "parasitics $::env(SLICE_SPEF) for $slice" read_spef -path $slice $::env(SLICE_SPEF)
}
read_quietly "constraints $::env(CONSTRAINTS)" read_sdc $::env(CONSTRAINTS)
note "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Annotation; a tie cell's net and a net without loads are counted apart
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $listing 0] -> unannotated]} {
  error "annotation report not understood: [lindex $listing 0]"
}
set missing {}
set ties 0
set unloaded 0
foreach line [lrange $listing 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
    set cell port
  } else {
    set net [get_nets -quiet -of_objects $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    incr unloaded
  } elseif {[string match TIE* $cell]} {
    incr ties
  } else {
    lappend missing $name
  }
}
note "unannotated drivers: $unannotated, of them $ties tie cells and $unloaded without loads; [llength $missing] others"
if {[llength $missing] > 0} {
  lappend problems "[llength $missing] nets without parasitics, first [lrange $missing 0 4]"
}

foreach {side flag} {setup -max hold -min} {
  note [format "%s %s worst slack %.1f ps" $side $corner [worst_slack $flag]]
}

foreach problem [lrange $problems 0 19] {
  note "FAIL $problem"
}
note "verdict [expr {[llength $problems] ? {FAIL} : {PASS}}]"
close $result
file rename -force $::env(RESULT).part $::env(RESULT)
