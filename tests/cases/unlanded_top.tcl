# Placed top whose first partition scan input lands in a flop cut off from
# its scan port, for the target check: the landing flop's scan input is moved
# from the port's net to the flop's own data net

read_db $::env(S2AC_ODB)
set block [ord::get_db_block]

source scripts/scan_nets.tcl

set damaged ""
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "s2ac_bank"} {
    lappend banks [$inst getName]
  }
}
foreach bank [lsort $banks] {
  set inst [$block findInst $bank]
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set flop [landing_flop $net 0]
    if {$flop eq ""} continue
    set data [[$flop findITerm D] getNet]
    set scan [$flop findITerm SI]
    $scan disconnect
    $scan connect $data
    set damaged "[$flop getName] lands $bank/[[$iterm getMTerm] getName]"
    break
  }
  if {$damaged ne ""} break
}
if {$damaged eq ""} {
  error "damage: no partition scan input lands in a flop"
}
puts "damage: scan input of $damaged moved to its data net"

write_db $::env(S2AC_DAMAGED)
