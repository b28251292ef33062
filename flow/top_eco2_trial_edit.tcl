# Metal-only ECO edits on a routed top's DEF: spare inputs moved off their ties

source [file join [file dirname [info script]] top_setup.tcl]

read_lef -tech $TECH_LEF
foreach lef [concat [cell_lefs] $MACRO_LEFS] {
  read_lef -library $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
source $flow_dir/top_eco2_trial_procs.tcl

proc cell_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $places]
}

set start_places [cell_places]
source $::env(ECO_EDITS)

# No cell may be added, removed, moved or resized
if {[cell_places] ne $start_places} {
  error "the edits added, removed, moved or resized cells"
}
puts "edit: [dict size $changed] nets changed, [llength $start_places] cells as they were"
set file [open $::env(ECO_CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $file $name
}
close $file
write_def $::env(ECO_EDITED_DEF)
