# Netlist of a finished level without its fill and well taps

read_db $::env(DB)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
puts "left out: [lsort [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $::env(OUT).part
file rename -force $::env(OUT).part $::env(OUT)
