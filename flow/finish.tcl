source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/5_3_eco.odb

# a net that shares its name with an instance would break the Verilog netlist, which has one name space for both;
# placement and the tree name their own nets apart, so none is expected and one stops the stage
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] shares its name with an instance"
  }
}

# plain filler only, of both Vt flavours since a gap beside an SLVT cell needs its implant; decap placed after routing
# can break spacing to the wires
set fillers {}
foreach name $::tech(fillers) {
  if {[string match FILLER* $name]} {
    lappend fillers $name
  }
}
filler_placement $fillers
check_placement -verbose

finish_stage final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

set core [[ord::get_db_block] getCoreArea]
puts [format "summary final: area %.0f um2, core %.0f um2, fill %s" [expr {[rsz::design_area] * 1e12}] \
  [expr {[$core dx] * double([$core dy]) / 1e6}] [join $fillers " "]]
