# Picture of the place of an ECO: the new cells highlighted in the final layout

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/libraries.tcl

read_lef $TECH_LEF
foreach lef [concat [cell_lefs] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# The area around the new cells, with a margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
set box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(PATTERN) $name] && [lsearch -exact $::env(CELLS) $name] < 0} {
    continue
  }
  lappend names $name
  set bbox [$inst getBBox]
  set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq ""} {
    set box $edges
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
  }
}
if {[llength $names] == 0} {
  error "no cell matches $::env(PATTERN) or $::env(CELLS)"
}
set margin [expr {$::env(MARGIN) * $dbu}]
set area [lmap value $box sign {-1 -1 1 1} {expr {($value + $sign * $margin) / double($dbu)}}]
puts "picture: [llength $names] cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

set script [file rootname $::env(PNG)].view.tcl
set out [open $script w]
puts $out "
gui::set_display_controls \"Layers/*\" visible false
gui::set_display_controls \"Nets/*\" visible false
gui::set_display_controls \"Instances/*\" visible true
foreach name {$names} {
  select -type Inst -name \$name -highlight 0
}
foreach name {[expr {[info exists ::env(NETS)] ? $::env(NETS) : {}}]} {
  select -type Net -name \$name -highlight 1
}
save_image -area {$area} -resolution $::env(RESOLUTION) $::env(PNG)
"
close $out
gui::show "source $script" false
file delete $script
