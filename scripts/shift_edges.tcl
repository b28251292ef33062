# Rising edges of the five shift clocks at their stagger gates' outputs, at both corners

source flow/libraries.tcl
source $::env(VARS)
set clocks {shift_clk_top shift_clk_slice0 shift_clk_slice1 shift_clk_slice2 shift_clk_slice3}
set least [expr {$::env(MIN_GAP_NS) * 1000.0}]
set problems {}
set report [open $::env(RESULT).part w]

proc note {line} {
  global report
  puts $line
  puts $report $line
}

# Both corners; the slices by their views
define_corners slow fast
read_lef -tech $TECH_LEF
foreach lef [concat [cell_lefs] $MACRO_LEFS] {
  read_lef -library $lef
}
foreach corner {slow fast} {
  foreach lib [concat [cell_libs $corner] $MACRO_LIBS($corner)] {
    read_liberty -corner $corner $lib
  }
}
if {[file extension $::env(LAYOUT)] eq ".def"} {
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  note "layout $::env(LAYOUT), parasitics $::env(SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  note "layout $::env(LAYOUT), parasitics estimated from the placement"
}

# A generated clock's source latency is its arrival at the gate output; its total
# latency, with the slices' own trees from their views, is its arrival at the registers.
# Early and late values bound each edge at each corner.
proc clock_edges {corner} {
  global clocks
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clocks] -corner $corner -include_internal_latency -digits 1
  set lines [split [sta::redirect_string_end] \n]
  set edges {}
  foreach name $clocks {
    set start [lsearch -exact $lines "Clock $name"]
    if {$start < 0 || [lindex $lines [expr {$start + 1}]] ne "rise -> rise"} {
      error "no rise latency of $name in the latency report at $corner"
    }
    set gate ""
    set registers ""
    for {set index [expr {$start + 3}]} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+source latency} $line -> early late]} {
        set gate [list $early $late]
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
        set registers [list $early $late]
        break
      } elseif {$line eq ""} {
        break
      }
    }
    if {$gate eq "" || $registers eq ""} {
      error "latency of $name at $corner not understood"
    }
    set clock [get_clocks $name]
    set ideal [expr {[lindex [sta::Clock_waveform $clock] 0] * 1e12}]
    set period [expr {[$clock period] * 1e12}]
    lappend edges [list $name $ideal $period $gate $registers]
  }
  return $edges
}

foreach corner {slow fast} {
  set edges [clock_edges $corner]
  foreach where {gate registers} column {3 4} {
    set count [llength $edges]
    for {set index 0} {$index < $count} {incr index} {
      set edge [lindex $edges $index]
      set next [lindex $edges [expr {($index + 1) % $count}]]
      lassign [lindex $edge $column] early late
      lassign [lindex $next $column] next_early
      set latest [expr {[lindex $edge 1] + $late}]
      set earliest [expr {[lindex $next 1] + $next_early}]
      if {$index == $count - 1} {
        set earliest [expr {$earliest + [lindex $next 2]}]
      }
      set gap [expr {$earliest - $latest}]
      note [format "%s %-9s %-16s rises %7.1f to %7.1f ps, next %-16s %7.1f ps later" $corner $where \
        [lindex $edge 0] [expr {[lindex $edge 1] + $early}] $latest [lindex $next 0] $gap]
      if {$gap < $least} {
        lappend problems [format "%s, at the %s: %s to %s only %.1f ps apart" $corner $where \
          [lindex $edge 0] [lindex $next 0] $gap]
      }
    }
  }
}

foreach problem $problems {
  note "FAIL $problem"
}
note "verdict [expr {[llength $problems] ? {FAIL} : {PASS}}]"
close $report
file rename -force $::env(RESULT).part $::env(RESULT)
