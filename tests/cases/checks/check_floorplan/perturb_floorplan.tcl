# PLACED_ODB and CHAIN_MAP name the inputs, CASES_DIR the output folder.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set out $::env(CASES_DIR)

# MACRO MOVED
# icm0 sits 20 um lower, so its pin channel narrows. The move is undone once
# the copy is written.
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*icm0?u_macro" [$inst getName]]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  puts "no icm0 macro in $::env(PLACED_ODB)"
  exit 1
}
set status [$moved getPlacementStatus]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y - 20 * [$block getDbUnitsPerMicron]}]
$moved setPlacementStatus $status
write_db $out/macro_moved.odb
puts "macro_moved.odb: [$moved getName] 20 um lower"
$moved setPlacementStatus PLACED
$moved setLocation $x $y
$moved setPlacementStatus $status

# CHAINS CROSSED
# The first flops of chains 0 (cclk) and 10 (lclk) take each other's scan
# input. The map names each chain's first flop as the database does.
set first {}
set stream [open $::env(CHAIN_MAP)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\d+) \S+ \d+ (\S+) \S+$} $line -> chain name]} {
    dict set first $chain $name
  }
}
close $stream
set scan_inputs {}
foreach chain {0 10} {
  if {![dict exists $first $chain] || [$block findInst [dict get $first $chain]] eq "NULL"} {
    puts "no first flop of chain $chain"
    exit 1
  }
  set scd [[$block findInst [dict get $first $chain]] findITerm SCD]
  lappend scan_inputs $scd [$scd getNet]
}
lassign $scan_inputs scd_0 net_0 scd_10 net_10
$scd_0 disconnect
$scd_10 disconnect
$scd_0 connect $net_10
$scd_10 connect $net_0
write_db $out/chains_crossed.odb
puts "chains_crossed.odb: SCD of [dict get $first 0] on [$net_10 getName], of [dict get $first 10] on [$net_0 getName]"
