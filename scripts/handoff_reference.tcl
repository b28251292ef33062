# Early and late clock arrivals, on the final top at one corner, of the registers that
# the port budgets count from: sign-off's, when the facts of its session are given,
# else the ones that the constraints choose here

source flow/top_setup.tcl
set corner $::env(CORNER)
set MACRO_LIBS(typical) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(SLICE_VIEWS)/prf_slice_typical.lib]
set result [open $::env(RESULT).part w]
set problems {}

proc note {line} {
  global result
  puts $line
  puts $result $line
}

# Sign-off's choice, from the facts of its session at this corner
set references {}
if {$::env(SIGNOFF_FACTS) ne ""} {
  set facts [open $::env(SIGNOFF_FACTS)]
  foreach line [split [read $facts] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      lassign $fields - clock pin mean_ns
      dict set references $clock [list $pin [expr {$mean_ns * 1000.0}]]
    }
  }
  close $facts
  if {[dict size $references] == 0} {
    error "no reference lines in $::env(SIGNOFF_FACTS)"
  }
}

read_views $corner
read_db $::env(DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

if {[dict size $references] == 0} {
  foreach clock $::env(CLOCKS) {
    dict set references $clock [list [get_full_name [lindex [at_mean_arrival $clock] 3]] {}]
  }
}

dict for {clock entry} $references {
  lassign $entry name signoff_mean
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend problems "$clock: no pin $name"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set mean [expr {($early + $late) / 2.0}]
  if {$signoff_mean eq ""} {
    note [format "reference %s %s early %.3f late %.3f mean %.3f" $clock $name $early $late $mean]
  } else {
    note [format "reference %s %s early %.3f late %.3f mean %.3f signoff %.3f" \
      $clock $name $early $late $mean $signoff_mean]
  }
  if {$signoff_mean ne "" && abs($mean - $signoff_mean) > $::env(MAX_GAP_PS)} {
    lappend problems [format "%s at %s: mean arrival %.3f ps here, %.3f ps at sign-off" $clock $name $mean $signoff_mean]
  }
}

# The spread of a generated clock's path up to its own source pin, early to late
foreach clock [dict keys $references] {
  if {[get_property [get_clocks $clock] is_generated]} {
    set source [get_property [get_clocks $clock] sources]
    set spread [expr {[get_property $source arrival_max_rise] - [get_property $source arrival_min_rise]}]
    note [format "source %s %s spread %.3f" $clock [get_full_name $source] $spread]
  }
}

foreach problem $problems {
  note "FAIL $problem"
}
note "verdict [expr {[llength $problems] ? {FAIL} : {PASS}}]"
close $result
file rename -force $::env(RESULT).part $::env(RESULT)
