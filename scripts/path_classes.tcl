# Worst setup slack at SS by class of path, in one mode, for one level or the flat design.
# Each endpoint's worst path is put in the first class whose rule matches its start and
# end; the period that a class reaches is the clock period less its worst slack.
#
#   VIEW=slice|top: DB (a layout), SPEF (empty: estimates from the placement), SETTINGS
#   VIEW=flat: SLICE_NETLIST, TOP_NETLIST, SLICE_SPEF, TOP_SPEF, SRAM_LEFS, SRAM_LIBS
#   and MODE, SDC, PROPAGATED (1 once the tree is built), RESULT

set view $::env(VIEW)
set mode $::env(MODE)
set problems {}

switch $view {
  slice {
    source flow/slice_setup.tcl
    read_views slow
    read_db $::env(DB)
  }
  top {
    source flow/top_setup.tcl
    read_corners slow
    read_db $::env(DB)
  }
  flat {
    source flow/libraries.tcl
    read_lef -tech $TECH_LEF
    foreach lef [concat [cell_lefs] $::env(SRAM_LEFS)] {
      read_lef -library $lef
    }
    foreach lib [concat [cell_libs slow] $::env(SRAM_LIBS)] {
      read_liberty $lib
    }
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier prf_top
  }
  default {
    error "VIEW must be slice, top or flat, not $view"
  }
}

# Parasitics before and after the constraints, since the port budgets count from the
# clock arrivals and the loads come with the constraints
proc read_parasitics {} {
  global view
  if {$view eq "flat"} {
    read_spef $::env(TOP_SPEF)
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
  } elseif {$::env(SPEF) eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $::env(SPEF)
  }
}
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_parasitics
read_sdc $::env(SDC)
read_parasitics

# Classes, first match wins: {name start-patterns end-patterns}. A pattern is matched
# against the full name of the start or end pin (or port), with any slice prefix.
set classes {
  {"AXI and its reset"          {axi_* *u_axi.*}               {*}}
  {"AXI and its reset"          {*}                            {axi_* *u_axi.*}}
  {"BIST compare"               {*}                            {*u_bist.* *g_port*bist_*}}
  {"SRAM read"                  {*u_macro/*}                   {*}}
  {"memory bypass (capture)"    {*}                            {*u_read_regs.read_data* *u_mask.read_data_q*}}
  {"SRAM inputs"                {*}                            {*u_macro/*}}
  {"grant in R+1"               {*u_arbiter.*}                 {*u_arbiter.* *g_port*.u_port.* replay* *u_status.*}}
  {"broadcast to slice 3"       {*g_port?3?.u_port.*}          {u_slice3/*}}
  {"broadcast to slices 0 to 2" {*g_port*.u_port.*}            {u_slice0/* u_slice1/* u_slice2/*}}
  {"crossbar"                   {*}                            {*u_xbar.operand*}}
  {"slice north registers"      {*u_north.*}                   {*}}
  {"write-back stages"          {*}                            {*u_wb_stages.* *u_writeback.* *u_mask.stage_*}}
  {"mask engine"                {*u_mask.*}                    {*}}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_port {name} {
  return [expr {[string first / $name] < 0 && [get_ports -quiet $name] ne ""}]
}

# Core ports by their budget group at the top; at the slice, rd_* and the other north
# inputs count as other
proc port_class {port} {
  foreach {name patterns} {
    "requests in"  {req_* mask_req_* rst_n clk_axi_en}
    "results in"   {wb_* mask_wb_*}
    "operands out" {opnd_* mask_opnd_* replay* ready mask_replay*}
    "scan ports"            {scan_*}
  } {
    if {[matches $port $patterns]} {
      return "port: $name"
    }
  }
  return "port: other"
}

proc class_of {start end} {
  global classes
  if {[string match */SI $end]} {
    return "scan inputs"
  }
  if {[is_port $start] && ![matches $start {axi_*}]} {
    return [port_class $start]
  }
  if {[is_port $end] && ![matches $end {axi_*}]} {
    return [port_class $end]
  }
  foreach class $classes {
    lassign $class name starts ends
    if {[matches $start $starts] && [matches $end $ends]} {
      return $name
    }
  }
  return "other"
}

set period [get_property [get_clocks core_clk] period]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  lappend problems "no setup path found"
}
array set worst {}
array set count {}
array set where {}
foreach path_end $ends {
  set end [get_full_name [$path_end pin]]
  set start [get_full_name [get_property $path_end startpoint]]
  set class [class_of $start $end]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![info exists count($class)]} {
    set count($class) 0
  }
  incr count($class)
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set where($class) "$start to $end"
  }
}

set report [open $::env(RESULT).part w]
foreach class [lsort [array names worst]] {
  set line [format "%s %s | %s | %.1f | %.0f | %d | %s" $view $mode $class $worst($class) \
    [expr {$period - $worst($class)}] $count($class) $where($class)]
  puts $line
  puts $report $line
}
foreach problem $problems {
  puts "FAIL $problem"
  puts $report "FAIL $problem"
}
close $report
file rename -force $::env(RESULT).part $::env(RESULT)
if {[llength $problems]} {
  exit 1
}
