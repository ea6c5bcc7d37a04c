# Damaged placed partition for the target check

read_db $::env(S2AC_ODB)
set block [ord::get_db_block]

# Turn one tag SRAM so that its pins face away from the channel
foreach inst [$block getInsts] {
  if {[string match *u_tag0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "damage: [$inst getName] turned to R0"
  }
}

# Cut chain 0 after its first flop
set first ""
foreach iterm [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
if {$first eq ""} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set first $inst
      break
    }
  }
}
[$first findITerm QN] disconnect
puts "damage: [$first getName] output cut"

write_db $::env(S2AC_DAMAGED)
