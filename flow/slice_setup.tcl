# Start of every slice stage

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

# A trial copy of the settings may stand in for the committed ones
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source $flow_dir/prf_slice.vars.tcl
}
set results $::env(RESULTS_DIR)

# Warnings that a configuration's settings accept by code, each with its reason there
if {![info exists FLOW_ACCEPTED_WARNINGS]} {
  set FLOW_ACCEPTED_WARNINGS {}
}

# Runs a command and stops on any warning that it prints
proc without_warnings {what args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "$what: $message"
  }
  set warnings {}
  foreach line [regexp -all -inline -line {^.*(?:\[WARNING [A-Z]+-[0-9]+\]|Warning:).*$} $text] {
    if {![regexp {\[WARNING ([A-Z]+-[0-9]+)\]} $line -> code] || [lsearch -exact $::FLOW_ACCEPTED_WARNINGS $code] < 0} {
      lappend warnings $line
    }
  }
  if {[llength $warnings] > 0} {
    error "$what: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Functional constraints, with the scan enable and test mode left free so
# that shift paths and the memory bypass of capture are timed and get hold
# repair too. Sign-off's modes hold both by case analysis. They get a
# quarter of the period, as the scan ports do.
proc read_flow_constraints {} {
  without_warnings "constraints $::env(SDC)" read_sdc $::env(SDC)
  set free_inputs [get_ports {scan_en test_mode}]
  unset_case_analysis $free_inputs
  set clock [get_clocks core_clk]
  set quarter [expr {[get_property $clock period] / 4.0}]
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max $quarter $free_inputs
  set_input_delay {*}$outside -min 0 $free_inputs

}

# Wire values of the estimates and the layers for routing
proc set_wires {} {
  global MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
}
