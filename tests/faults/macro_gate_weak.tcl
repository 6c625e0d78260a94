# deliberate test bug: the cell that drives each macro clock pin (the pin buffer, or the clock gate where there is no
# pin buffer) at the smallest size of its kind, which leaves each 25 fF macro clock pin a slow edge
read_db $::env(FAULT_IN)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
      incr swapped
    } elseif {[string match BUF* $master]} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
      incr swapped
    }
  }
}
if {!$swapped} {
  error "no macro clock pin driver found"
}
write_db $::env(FAULT_OUT)
