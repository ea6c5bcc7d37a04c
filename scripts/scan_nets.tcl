# Scan nets shared by the target check and its fault tests

# Scan flop whose output drives a net, through buffers that repair added
proc landing_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {$depth < 16 && [string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        return [landing_flop $input [expr {$depth + 1}]]
      }
    }
  }
  return ""
}
