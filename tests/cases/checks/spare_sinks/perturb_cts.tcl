# Bad inputs for the tree stage's spare-sink report, derived from the tree
# stage's database. CTS_ODB names the input, CASES_DIR the output folder.
# Each case goes into a folder of its own as 4_cts.odb with the stage's SDC.
read_db $::env(CTS_ODB)
set block [ord::get_db_block]
set out $::env(CASES_DIR)
set sdc [file rootname $::env(CTS_ODB)].sdc

proc write_case {name} {
  global out sdc
  file mkdir $out/$name
  write_db $out/$name/4_cts.odb
  file copy -force $sdc $out/$name/4_cts.sdc
}

set flops {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_*_dfrbp_? $name]} {
    lappend flops $inst
  } elseif {[string match spare_* $name] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $flops] || ![llength $gates]} {
  puts "no spare flops or gates in $::env(CTS_ODB)"
  exit 1
}

# GATE TOUCHABLE
# The first spare gate loses its dont_touch, as if the stage had not set it.
set gate [lindex $gates 0]
$gate setDoNotTouch 0
write_case gate_touchable
puts "gate_touchable: [$gate getName] not dont_touch"
$gate setDoNotTouch 1

# FLOP D HIGH
# The first spare flop's D moves from its tie-low to its RESET_B's tie-high.
set flop [lindex $flops 0]
set d [$flop findITerm D]
set low [$d getNet]
set high [[$flop findITerm RESET_B] getNet]
$flop setDoNotTouch 0
$d disconnect
$d connect $high
$flop setDoNotTouch 1
write_case flop_d_high
puts "flop_d_high: D of [$flop getName] on [$high getName]"
$flop setDoNotTouch 0
$d disconnect
$d connect $low
$flop setDoNotTouch 1

# NO SPARES
# Every spare cell is removed, as on a layout built without them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_case no_spares
puts "no_spares: [expr {[llength $flops] + [llength $gates]}] spare flops and gates removed, ties too"
