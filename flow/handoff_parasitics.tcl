# Parasitics of a finished level for the hand-off, by OpenROAD's extractor from the
# level's final DEF (run by openroad, not by the router). The router's own extraction,
# with the same rules file, read a median 9% more capacitance on the top's nets, and
# Liberty models written from it came out up to 7 ps later than sign-off at SS on ECO 1's
# top (run record Hand-off extraction); from this extraction they agree within 2 ps.

source [file join [file dirname [info script]] libraries.tcl]

read_lef -tech $TECH_LEF
foreach lef [concat [cell_lefs] $::env(MACRO_LEFS)] {
  read_lef -library $lef
}
read_def $::env(DEF)

# Resistance of each cut layer: the platform gives the timer's estimates one value a
# via layer (set_layer_rc -via, in kilohms), and the extractor takes the cut layers'
# own values, which the technology LEF leaves out
set tech [ord::get_db_tech]
set cuts 0
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no cut layer $name in the technology for the line: $line"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $file
if {$cuts == 0} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "cut layers with a resistance: $cuts"

# The kit's extraction rules hold one model, number 0; each corner takes it by name
define_process_corner -ext_model_index $::env(MODEL_INDEX) $::env(CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).part
file rename -force $::env(OUT).part $::env(OUT)
