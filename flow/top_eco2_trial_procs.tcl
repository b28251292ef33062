# Edit commands of a metal-only ECO on spare cells; the nets they change collect in changed

set changed [dict create]

proc eco_find {kind name} {
  global block
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    error "no [string tolower $kind] $name"
  }
  return $found
}

# The net on a pin of a cell, to take a signal from
proc eco_pin_net {inst_name pin} {
  set net [[[eco_find Inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin drives no net"
  }
  return [$net getName]
}

proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}

# A spare pin leaves its tie (or, for an output, nothing) for the net
proc eco_connect {inst_name pin net_name} {
  global changed
  set inst [eco_find Inst $inst_name]
  if {![string match spare_* $inst_name]} {
    error "$inst_name is no spare cell; this edit moves spare pins only"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [eco_find Net $net_name]

  # Spares and their ties are dont_touch in the database, so the mark is lifted for the
  # edit and set again after it
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
  foreach object $held {
    $object setDoNotTouch 1
  }
}
