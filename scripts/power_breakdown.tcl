# Power of one level at TT from the workload's activity, by instance

source flow/libraries.tcl
set out $::env(OUT_DIR)
set summary [open $out/session.part w]

proc note {key args} {
  global summary
  puts $summary [join [concat $key $args] \t]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# An unconnected pin gives the net NULL
proc pin_net {pin} {
  set net [$pin net]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc write_power {file inst} {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  puts $file [join [list [plain [get_full_name $inst]] $internal $switching $leakage] \t]
}

# Views
read_lef -tech $TECH_LEF
foreach lef [concat [cell_lefs] $::env(MACRO_LEFS)] {
  read_lef -library $lef
}
foreach lib [concat [cell_libs typical] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_cmd_units -time ns

# Parasitics
# The spare cells' outputs drive nothing, so only a missing driver with loads counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing 0
set loaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  incr missing
  set net [pin_net $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
  }
}
note parasitics_missing $missing $loaded

# Activity, one net a line: the same density and duty on every pin of the net
set file [open $::env(ACTIVITY)]
set nets 0
set found 0
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] name density duty
  incr nets
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    continue
  }
  incr found
  set file_density($name) $density
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
close $file
note activity_nets $nets $found

# Instances, their kinds and pins; a pin without a net is left out. A pin of a clock
# network takes its activity from the clock whatever is set on it, so it counts as
# annotated where the file's density for its net is within 1% of the one used.
set instances {}
set pin_count 0
set annotated 0
set clock_agreed 0
set pin_file [open $out/pins.tsv w]
set kind_file [open $out/instances.tsv w]
set left [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if {$lib_cell eq ""} {
    puts $kind_file [join [list $name $cell physical] \t]
    continue
  }
  if {[get_property $lib_cell is_memory]} {
    set kind memory
  } elseif {[get_property $lib_cell is_macro]} {
    set kind block
  } elseif {[get_property $lib_cell is_clock_gate]} {
    set kind clock_gate
  } elseif {[get_property $lib_cell is_sequential]} {
    set kind register
  } elseif {[get_property $lib_cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $lib_cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  puts $kind_file [join [list $name $cell $kind] \t]
  lappend instances $inst
  foreach pin [get_pins -of_objects $inst] {
    set net [pin_net $pin]
    if {$net eq ""} {
      continue
    }
    set direction [get_property $pin direction]
    puts $pin_file [join [list $name [get_property $pin lib_pin_name] $direction [plain [get_full_name $net]]] \t]
    incr pin_count
    lassign [get_property $pin activity] density duty origin
    set net_name [plain [get_full_name $net]]
    if {$origin eq "user"} {
      incr annotated
    } elseif {[info exists file_density($net_name)]
              && abs($file_density($net_name) * 1e9 - $density) <= 0.01 * $density} {
      incr annotated
      incr clock_agreed
    } else {
      puts $left "[plain [get_full_name $pin]] $origin $density"
    }
  }
}
close $pin_file
close $kind_file
close $left
note pins $pin_count $annotated $clock_agreed

# Ports: net capacitance for the input nets, which no instance's power holds
set port_file [open $out/ports.tsv w]
foreach port [get_ports *] {
  set name [plain [get_full_name $port]]
  set net [get_nets -quiet $name]
  set capacitance 0
  if {$net ne ""} {
    set capacitance [$net capacitance [sta::cmd_scene] max]
  }
  lassign [get_property $port activity] density duty origin
  puts $port_file [join [list $name [get_property $port direction] $capacitance $density $duty $origin] \t]
}
close $port_file
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    note clock_source [get_name $clock] [plain [get_full_name $source]] [get_property $clock period]
  }
}

# Run with the real activity
set file [open $out/power_real.tsv w]
foreach inst $instances {
  write_power $file $inst
}
close $file
note design_power {*}[sta::design_power [sta::cmd_scene]]

# Output-port loads taken off: the drivers' switching falls by the ports' share
set file [open $out/power_unloaded.tsv w]
set_load 0 [all_outputs]
set drivers {}
foreach port [get_ports -quiet -filter "direction == output" *] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_cells -of_objects $pin] 1
  }
}
foreach inst [dict keys $drivers] {
  write_power $file $inst
}
close $file

# Registers with their data pins and outputs held still: what remains of their internal
# power is the clock pin's. Each pin keeps its duty, since the clock pin's energy can
# depend on the state of the others. The duties are read before any is set, because a
# read after a change propagates the activity again.
set registers {}
set still {}
foreach inst $instances {
  set lib_cell [get_lib_cells -of_objects $inst]
  if {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]
      && ![get_property $lib_cell is_memory] && ![get_property $lib_cell is_macro]} {
    lappend registers $inst
    foreach pin [get_pins -of_objects $inst] {
      if {[pin_net $pin] ne "" && ![get_property $pin is_register_clock]} {
        lappend still $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
}
foreach {pin duty} $still {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set file [open $out/power_clock_pins.tsv w]
foreach inst $registers {
  write_power $file $inst
}
close $file

note finished
close $summary
file rename -force $out/session.part $out/session.txt
