# Repair buffer chains

# Return the one buffer that an instance's output drives, or nothing
proc single_buffer_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] getType] eq "CORE" \
        && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      return [lindex $loads 0]
    }
  }
  return ""
}

# Remove chains of setup repair's buffers
# Setup repair can string dozens of rebuffer cells in series on one side
# branch, each pass isolating the branch again behind one more buffer, and
# the chain then fails setup itself. Chains of at least min_length such
# buffers, each driving only the next, are removed whole.
proc remove_repair_chains {min_length {prefix rebuffer}} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set followed [dict create]
  foreach inst $buffers {
    set next [single_buffer_load $inst]
    if {$next ne "" && [string match $prefix* [$next getName]]} {
      dict set followed [$next getName] 1
    }
  }
  set names {}
  set chains 0
  foreach inst $buffers {
    if {[dict exists $followed [$inst getName]]} continue
    set chain [list [$inst getName]]
    set next [single_buffer_load $inst]
    while {$next ne "" && [string match $prefix* [$next getName]]} {
      lappend chain [$next getName]
      set next [single_buffer_load $next]
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
      incr chains
    }
  }
  puts "repair: $chains chains of at least $min_length $prefix cells, [llength $names] cells removed"

  # Remove only named cells, since an empty list would remove every buffer
  if {[llength $names] > 0} {
    remove_buffers {*}[get_cells $names]
  }
  return [llength $names]
}
