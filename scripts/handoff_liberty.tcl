# The top's timing model at one corner, timed alone in a socket at some of its inputs
# or outputs with the hand-off budgets, counted from the given reference registers

source flow/libraries.tcl
set corner $::env(CORNER)
set ports $::env(PORTS)
set side_timed $::env(DIRECTION)
set result [open $::env(RESULT).part w]
set problems {}

proc note {line} {
  global result
  puts $line
  puts $result $line
}

# Reference arrivals and source spreads (ps)
set references {}
set spreads {}
set file [open $::env(REFERENCES)]
foreach line [split [read $file] \n] {
  if {[regexp {^reference (\S+) \S+ early ([-0-9.]+) late ([-0-9.]+)} $line -> clock early late]} {
    dict set references $clock [list $early $late]
  } elseif {[regexp {^source (\S+) \S+ spread ([-0-9.]+)} $line -> clock spread]} {
    dict set spreads $clock $spread
  }
}
close $file

# Budgets, uncertainty, driver, load and derates
set budgets {}
set file [open $::env(CONSTRAINTS)]
foreach line [split [read $file] \n] {
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
         $line -> direction delay clock side port]} {
    dict set budgets $port $side [list $direction $clock $delay]
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) core_clk$} $line -> side value]} {
    set uncertainty($side) $value
  } elseif {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} .*\[get_ports \{clk\}\]$} $line -> cell pin]} {
    set driver [list $cell $pin]
  } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports} $line -> value]} {
    set load $value
  } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
    set derate($side) $value
  }
}
close $file
foreach name {uncertainty(setup) uncertainty(hold) driver load derate(early) derate(late)} {
  if {![info exists $name]} {
    error "no $name in $::env(CONSTRAINTS)"
  }
}

foreach lib [cell_libs $corner] {
  read_liberty $lib
}
read_liberty $::env(LIB)
read_verilog $::env(SOCKET)
link_design prf_top_socket

create_clock -name core_clk -period $::env(PERIOD) [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup $uncertainty(setup) [get_clocks core_clk]
set_clock_uncertainty -hold $uncertainty(hold) [get_clocks core_clk]
set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [all_inputs]
set_load $load [all_outputs]

# The model's arcs hold the block's delays without on-chip variation, and its checks
# hold it already, so the block's derates go on the model's delays as on any cell.
set_timing_derate -early $derate(early) -cell_delay
set_timing_derate -late $derate(late) -cell_delay

# A late input starts at the reference register's late arrival and an early one at
# its early arrival. An output is required by the late arrival for setup and by the
# early one for hold, as sign-off's timer counts them. Inputs and outputs are timed in
# sessions of their own, which leaves the paths from an input straight to an output
# out of both.
foreach port $ports {
  if {![dict exists $budgets $port max] || ![dict exists $budgets $port min]} {
    lappend problems "$port has no budget in $::env(CONSTRAINTS)"
    continue
  }
  lassign [dict get $budgets $port max] direction clock max_delay
  lassign [dict get $budgets $port min] - - min_delay
  if {$direction ne $side_timed} {
    continue
  }
  lassign [dict get $references $clock] early late
  if {$direction eq "input"} {
    # On an input budget of a generated clock, sign-off's timer takes back the
    # spread of the clock's path up to its source pin, which the reference register
    # and the capturing one share.
    set credit [expr {[dict exists $spreads $clock] ? [dict get $spreads $clock] : 0.0}]
    set_input_delay -clock core_clk -max [expr {$max_delay + $late - $credit}] [get_ports $port]
    set_input_delay -clock core_clk -min [expr {$min_delay + $early + $credit}] [get_ports $port]
  } else {
    set_output_delay -clock core_clk -max [expr {$max_delay - $late}] [get_ports $port]
    set_output_delay -clock core_clk -min [expr {$min_delay - $early}] [get_ports $port]
  }
  # The model's arcs count from the clock pin's rising edge. The AXI registers
  # take only every other one, the edges that follow a cycle with clk_axi_en
  # high, so their paths get two core cycles for setup and keep hold on the
  # edge they start from.
  if {$clock eq "axi_clk"} {
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set_multicycle_path -setup 2 $where [get_ports $port]
    set_multicycle_path -hold 1 $where [get_ports $port]
  }
  dict set timed $port $direction
}

if {![info exists timed]} {
  error "none of the ports is an $side_timed"
}
dict for {port direction} $timed {
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {side delay} {setup max hold min} {
    set path [find_timing_paths $where [get_ports $port] -path_delay $delay]
    if {$path eq ""} {
      lappend problems "$port: no $side path through the model"
      continue
    }
    note [format "slack %s %s %s %.3f" $port $direction $side [get_property $path slack]]
  }
}

foreach problem $problems {
  note "FAIL $problem"
}
note "verdict [expr {[llength $problems] ? {FAIL} : {PASS}}]"
close $result
file rename -force $::env(RESULT).part $::env(RESULT)
