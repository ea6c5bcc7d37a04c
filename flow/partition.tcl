# Partition clock alignment

# Mean SS clock latency of the partition's registers, from its final report
proc partition_latency {} {
  global partition_latency_report
  set handle [open $partition_latency_report r]
  set text [read $handle]
  close $handle
  if {![regexp {final: func core_clk ss latency [-0-9.]+ to [-0-9.]+ ps, mean ([-0-9.]+)} $text -> latency]} {
    error "no SS clock latency of the partition in $partition_latency_report"
  }
  return $latency
}

# Clock the partition pins early while the clocks are ideal
# The partition's views carry its own tree in every arc, and the top's tree
# will drive the pins early by that much, so placement sees the alignment
# of the built tree.
proc align_partition_clocks {} {
  global partition_masters partition_clock_pin
  set latency [partition_latency]
  set pins {}
  foreach master $partition_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      lappend pins [get_pins [get_full_name $cell]/$partition_clock_pin]
    }
  }
  if {![llength $pins]} {
    error "no partition clock pins found"
  }
  set_clock_latency [expr {-$latency}] $pins
  puts [format "partition: %d partition clock pins %.1f ps early" [llength $pins] $latency]
}
