# SLVT share of the standard cells in a database, against the cap that the technology set-up writes
set root [file dirname [file dirname [file normalize [info script]]]]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/ibp/final.odb"}]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "$root/build/ibp/tech"}]

if {![file exists $odb] || ![file exists $tech_dir/tech.tcl]} {
  puts "FAIL check_vt cannot run: missing $odb or $tech_dir/tech.tcl"
  exit 1
}
source $tech_dir/tech.tcl
read_db $odb

# fill, taps and decaps are not logic, so only cells of class CORE count
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL check_vt: no standard cells in $odb"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set cap [expr {100.0 * $tech(slvt_cap)}]
if {$share <= $cap} {
  puts [format "PASS SLVT %d of %d cells, %.1f%% against at most %.0f%%" $slvt $cells $share $cap]
  exit 0
}
puts [format "FAIL SLVT %d of %d cells, %.1f%% against at most %.0f%%" $slvt $cells $share $cap]
exit 1
