# deliberate test bug: a chain of delay cells ahead of each macro trunk buffer makes every macro clock pin late
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set trunks {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_trunk_macros* [$inst getName]]} {
    lappend trunks $inst
  }
}
if {![llength $trunks]} {
  error "no macro trunk buffer"
}
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
foreach trunk $trunks {
  set input [$trunk findITerm A]
  set net [$input getNet]
  lassign [$trunk getLocation] x y
  for {set index 0} {$index < 8} {incr index} {
    set cell [odb::dbInst_create $block $delay_cell fault_macro_delay_[$trunk getId]_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set next [odb::dbNet_create $block fault_macro_net_[$trunk getId]_$index]
    $next setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $next
    set net $next
  }
  $input disconnect
  $input connect $net
}
write_db $::env(FAULT_OUT)
