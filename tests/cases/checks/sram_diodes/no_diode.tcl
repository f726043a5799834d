# Bad input for the SRAM diode check of flow/colesberg/sram_diodes.tcl, which
# the route and ECO stages run: the finished database with the diode beside
# one SRAM input taken away. The check must fail on it.
# Environment: DIODES_ODB, the finished database; COLESBERG_ROOT.
read_db $::env(DIODES_ODB)
source $::env(COLESBERG_ROOT)/flow/colesberg/setup.tcl
source $::env(COLESBERG_ROOT)/flow/colesberg/sram_diodes.tcl

# The first SRAM input that logic drives loses every diode within reach.
set pin [lindex [::colesberg::sram_diode_pins] 0]
if {[lindex $pin 0] ne "input"} {
  puts "the first pin is not an SRAM input"
  exit 2
}
set iterm [lindex $pin 1]
set removed 0
foreach other [[$iterm getNet] getITerms] {
  if {[::colesberg::is_diode [$other getInst]]} {
    odb::dbInst_destroy [$other getInst]
    incr removed
  }
}
puts "removed $removed diodes from the net of [::colesberg::iterm_name $iterm]"
if {$removed == 0} {
  puts "nothing removed: the case would leave a good input"
  exit 2
}
if {[catch {::colesberg::check_sram_diodes $::env(DIODES_REPORT)} message]} {
  puts "FAIL sram_diodes: $message"
  exit 1
}
puts "PASS sram_diodes"
