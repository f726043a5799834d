read_db $::env(VIEWS_ODB)

# CUT RESISTANCE
# The flow's RC settings overwrote the cut resistances in the database, so
# the tech LEF's are set again before extraction.
set stream [open $::env(VIEWS_TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $stream] "\n"] {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "cut $layer $ohms ohm"
  }
}
close $stream

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)

# CORNER
# The corner's capacitance factor goes into the C_UNIT line.
set scale $::env(VIEWS_CAP_SCALE)
if {$scale != 1} {
  set stream [open $::env(VIEWS_SPEF)]
  set text [read $stream]
  close $stream
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "no *C_UNIT 1 PF line in $::env(VIEWS_SPEF)"
  }
  set stream [open $::env(VIEWS_SPEF) w]
  puts -nonewline $stream $text
  close $stream
}
