# ECO 2 on the grade's routed top: the patch on the spare cells, in metal only

source [file join [file dirname [info script]] top_setup.tcl]

read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values
set block [ord::get_db_block]

# Cells and connections of the start
proc cell_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

proc pin_nets {} {
  global block
  set nets [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return $nets
}

set start_cells [cell_state]
set start_pins [pin_nets]

# Edits of the generated patch
set touched [dict create]

# DEF and Verilog spell bus bits without the escapes that the database may keep
proc find_named {kind name} {
  global block
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} {
    error "no [string tolower $kind] named $name"
  }
  return $found
}

proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "new net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc eco_connect {inst_name pin net_name} {
  global touched
  set inst [find_named Inst $inst_name]
  set net [find_named Net $net_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  # A spare and its tie net keep their dont-touch, lifted only while the pin moves
  set old [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}]]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch [lindex $kept 1]
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $kept 0]
  dict set touched [$net getName] 1
}

source $::env(ECO_EDITS)

# Only spare cells and the sinks of the changed logic may take new connections, and no
# cell may change, move or turn
set end_pins [pin_nets]
set changed_cells [dict create]
foreach key [lsort -unique [concat [dict keys $start_pins] [dict keys $end_pins]]] {
  set was [expr {[dict exists $start_pins $key] ? [dict get $start_pins $key] : ""}]
  set now [expr {[dict exists $end_pins $key] ? [dict get $end_pins $key] : ""}]
  if {$was ne $now} {
    dict set changed_cells [file dirname $key] 1
    puts "pin $key: [expr {$was eq {} ? {open} : $was}] -> $now"
  }
}
set spares 0
foreach name [dict keys $changed_cells] {
  if {[string match spare_* $name]} {
    incr spares
  }
}
puts "patch: [dict size $changed_cells] cells reconnected ($spares spare cells), [dict size $touched] nets changed"
if {[cell_state] ne $start_cells} {
  error "a cell was added, removed, moved, turned or resized by the patch"
}

# The nets that the edits name must be exactly those that changed
set listed [split [string trim [read [set file [open $::env(ECO_NETS)]]]] \n]
close $file
set touched_names [lmap name [dict keys $touched] {string map {\\ {}} $name}]
if {[lsort $listed] ne [lsort $touched_names]} {
  error "the changed nets differ from $::env(ECO_NETS)"
}

write_db $results_dir/5_eco2_patch.odb
write_def $results_dir/5_eco2_patch.def
