# Floorplan

source flow/common.tcl
source flow/scan.tcl

# Read the netlist
read_physical
read_corners
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $func_sdc

# Size the core
# Core area is the cell area that routing will have, at the target
# utilization, plus the macros. Scan adds the SDFH growth to every flop, and
# repair, the clock tree and taps add the growth factor on top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {$flops * 0.0729}]
set routed_area [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]
set needed_core [expr {$routed_area / $target_utilization + $macro_area}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, routed estimate %.0f um2, macros %.0f um2" \
  $cell_area $scan_area $routed_area $macro_area]

set row 0.27
set site 0.054
if {$design eq "s2ac_bank"} {
  set rows [expr {int(ceil($core_height / $row))}]
  set height [expr {$rows * $row}]
  set width [expr {ceil($needed_core / $height / $site) * $site}]
  if {[info exists core_width]} {
    set width $core_width
  }
} else {

  # The top is sized from the partition column and the strips around it
  # The height follows from the column, and the width from the height at the
  # level's aspect ratio, so that the east strip is as wide as that allows.
  set bank_master [[ord::get_db] findMaster s2ac_bank]
  set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
  set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
  set height [expr {$south_strip + 4 * $bank_height + 3 * $bank_channel + $north_strip}]
  set height [expr {ceil($height / $row) * $row}]
  set width [expr {ceil($height / $aspect_ratio / $site) * $site}]
  set east_strip [expr {$width - $west_strip - $bank_width}]
  puts [format "floorplan: west strip %.2f um, east strip %.2f um" $west_strip $east_strip]
  puts [format "floorplan: partition %.2f x %.2f um, height over width %.2f" \
    $bank_width $bank_height [expr {$height / $width}]]
}

# Narrowest core that holds the macro arrangement
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
if {$design eq "s2ac_bank"} {
  set min_width [expr {5 * $sram_width + 2 * $tag_channel + $attr_column}]
  set min_width [expr {ceil($min_width / $site) * $site}]
  puts [format "floorplan: the macro arrangement needs a core %.2f um wide" $min_width]
  if {$width < $min_width} {
    set width $min_width
  }
}
set predicted [expr {100.0 * $routed_area / ($width * $height - $macro_area)}]
puts [format "floorplan: core %.3f x %.3f um, needed %.0f um2, predicted utilization %.1f%%" \
  $width $height $needed_core $predicted]

# Outline
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# Place one macro, its first pin on an M4 track
# The SRAM pins lie on M4 at 0.288 um spacing, so the macro is moved by less
# than one track pitch, away from the core edge that it is flush with.
proc place_sram {inst x y orient {direction 1}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x / 0.054) * round(0.054 * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [[$inst findITerm rd_out\[0\]] getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift [expr {($offset - $centre) % $pitch}]
  if {$direction < 0 && $shift > 0} {
    set shift [expr {$shift - $pitch}]
  }
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] [expr {$x / double($dbu)}] [expr {($y + $shift) / double($dbu)}] $orient]
}

proc find_insts {pattern {master_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    lappend found $inst
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Bank macros and pins
if {$design eq "s2ac_bank"} {

  # SRAMs in one row along the north edge
  # Each pair of tag SRAMs faces one channel, the west SRAM turned to R180 and
  # the east one mirrored to MX. The attribute SRAM closes the row at the
  # north-east corner, mirrored to MX with its pins facing west across a
  # column. The clock, enable and address pins of all five then lie at the
  # bottom of the row, next to the register leaves in the band below. Left at
  # MY and R0, the tag clock pins lay at the north edge, 48 to 60 um from the
  # nearest leaf, with 100 to 208 ps of clock slew at SS.
  set tags [find_insts $tag_sram_pattern fakeram_256x64]
  if {[llength $tags] != 4} {
    error "expected 4 tag SRAMs matching $tag_sram_pattern, found [llength $tags]"
  }
  set attr [find_insts $attr_sram_pattern fakeram_256x64]
  if {[llength $attr] != 1} {
    error "expected 1 attribute SRAM matching $attr_sram_pattern, found [llength $attr]"
  }
  lassign [macro_size [lindex $tags 0]] sram_width sram_height
  set row_y [expr {$y1 - $sram_height}]
  set x $x0
  set channels {}
  foreach {west east} $tags {
    place_sram $west $x $row_y R180 -1
    set channel_west [expr {$x + $sram_width}]
    set x [expr {$x0 + ceil(($channel_west + $tag_channel - $x0) / $site) * $site}]
    lappend channels [list $channel_west $x]
    place_sram $east $x $row_y MX -1
    set x [expr {$x0 + ceil(($x + $sram_width - $x0) / $site) * $site}]
  }
  set attr_x [expr {$x0 + floor(($x1 - $sram_width - $x0) / $site) * $site}]
  place_sram $attr $attr_x $row_y MX -1
  puts [format "floorplan: band %.2f um tall, channels %.2f and %.2f um, column %.2f um west of the attribute SRAM" \
    [expr {$row_y - $y0}] [expr {[lindex $channels 0 1] - [lindex $channels 0 0]}] \
    [expr {[lindex $channels 1 1] - [lindex $channels 1 0]}] [expr {$attr_x - $x}]]

  # Keep-outs at the pin faces
  # Soft blockages keep global placement off the rows next to the 139 pins of
  # each SRAM, where routing and the hold buffers need the room.
  set faces {}
  foreach channel $channels {
    lassign $channel left right
    lappend faces [list $left $row_y [expr {$left + $pin_face_keepout}] $y1]
    lappend faces [list [expr {$right - $pin_face_keepout}] $row_y $right $y1]
  }
  lappend faces [list [expr {$attr_x - $pin_face_keepout}] $row_y $attr_x $y1]
  foreach face $faces {
    lassign $face left bottom right top
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }

  # Pins by edge
  # Operations enter and results leave below the SRAM row, clear of its halo
  set band_top [expr {$row_y - $macro_halo}]
  set_io_pin_constraint -pin_names [port_names {op_*}] -region left:$y0-$band_top
  set_io_pin_constraint -pin_names [port_names {res_*}] -region right:$y0-$band_top
  set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n scan_*}] -region bottom:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 0.288
}


# Top partitions, macros and pins
if {$design eq "s2ac_top"} {

  # Partitions in one column, west strip to their left
  # Each partition origin sits on the 0.048 um grid of M4 and M5, so that its
  # pins stay on the top's tracks.
  set banks [find_insts $bank_pattern s2ac_bank]
  if {[llength $banks] != 4} {
    error "expected 4 partitions matching $bank_pattern, found [llength $banks]"
  }
  set grid [expr {round(0.048 * $dbu)}]
  set bank_x [expr {round(($x0 + $west_strip) * $dbu / $grid) * $grid}]
  set index 0
  set bank_bottoms {}
  foreach bank $banks {
    set bank_y [expr {$y0 + $south_strip + $index * ($bank_height + $bank_channel)}]
    set bank_y [expr {round($bank_y * $dbu / $grid) * $grid}]
    $bank setOrient R0
    $bank setLocation $bank_x $bank_y
    $bank setPlacementStatus FIRM
    lappend bank_bottoms [expr {$bank_y / double($dbu)}]
    puts [format "floorplan: %s at %.3f %.3f R0" [$bank getName] [expr {$bank_x / double($dbu)}] [expr {$bank_y / double($dbu)}]]
    incr index
  }
  set column_west [expr {$bank_x / double($dbu)}]
  set column_east [expr {$column_west + $bank_width}]
  set column_top [expr {[lindex $bank_bottoms end] + $bank_height}]
  set middle [expr {($y0 + $y1) / 2.0}]

  # Routed cell area of a unit
  # As for the core, the scan flops' growth and the growth factor are added
  # to the synthesized cells.
  proc unit_area {patterns {exclude {}}} {
    global repair_growth
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![region_member [$inst getName] $patterns $exclude]} continue
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[string match DFFHQN* [$master getName]]} {
        set area [expr {$area + 0.0729}]
      }
    }
    return [expr {$area * (1.0 + $repair_growth)}]
  }

  # Match a unit pattern against an instance name without its escapes
  proc region_member {name patterns exclude} {
    set name [string map [list "\\" ""] $name]
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        return 0
      }
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }

  proc snap {value step} {
    return [expr {round($value / $step) * $step}]
  }

  # Miss-merge table and context cache at mid-height beside the column
  # The domain context SRAM sits between the two parking SRAMs, so that the
  # table reaches all three within one short span, and their pins face the
  # table's logic to the east.
  set sram_x [expr {$column_east + $sram_gap + 1.0}]
  set context [find_insts $context_sram_pattern fakeram_256x64]
  set parking [find_insts $parking_sram_pattern fakeram7_128x64]
  if {[llength $context] != 1 || [llength $parking] != 2} {
    error "expected 1 context SRAM and 2 parking SRAMs, found [llength $context] and [llength $parking]"
  }
  lassign [macro_size $context] context_width context_height
  lassign [macro_size [lindex $parking 0]] parking_width parking_height
  place_sram $context $sram_x [expr {$middle - $context_height / 2}] MY
  place_sram [lindex $parking 0] $sram_x [expr {$middle + $context_height / 2 + $sram_gap}] MY
  place_sram [lindex $parking 1] $sram_x [expr {$middle - $context_height / 2 - $sram_gap - $parking_height}] MY

  # Region boxes
  # Each unit's box holds its routed cell area at the region utilization. The
  # table's box is as tall as its SRAM stack and as wide as its logic needs
  # east of the SRAMs. Where that would leave the response merge less than
  # its minimum width, the box grows in height instead.
  set stack [expr {$context_height + 2 * ($sram_gap + $parking_height) + 2 * $macro_halo}]
  set table_left [expr {$column_east + $region_gap}]
  # A level may pack the table denser than the other units, so that the
  # loop's fan-out from the offer registers to the compares spans less
  set table_utilization $region_utilization
  if {[info exists table_region_utilization]} {
    set table_utilization $table_region_utilization
  }
  set table_logic [expr {[unit_area $table_patterns $walker_patterns] / $table_utilization}]
  set logic_left [expr {$sram_x + $context_width + $macro_halo}]
  set logic_room [expr {$x1 - 2 * $region_gap - $merge_min_width - $logic_left}]
  set table_height [expr {max($stack, $table_logic / $logic_room)}]
  set table_right [expr {$logic_left + $table_logic / $table_height}]
  set table_bottom [expr {$middle - $table_height / 2}]
  set table_top [expr {$middle + $table_height / 2}]
  puts [format "floorplan: table box %.2f um tall for an SRAM stack of %.2f um" $table_height $stack]
  set regions [dict create]
  dict set regions table [list $table_left $table_bottom $table_right $table_top]

  # Response merge east of the table, by the attribute pins
  set merge_width [expr {$x1 - $table_right - $region_gap}]
  set merge_height [expr {[unit_area $merge_patterns] / $region_utilization / $merge_width}]
  set merge_height [expr {max($merge_height, $attribute_pin_span)}]
  dict set regions merge [list [expr {$table_right + $region_gap}] [expr {$middle - $merge_height / 2}] $x1 [expr {$middle + $merge_height / 2}]]

  # Miss queues beside the table, the lower banks' below it
  set east_left [expr {$column_east + $region_gap}]
  set east_split [expr {($east_left + $x1) / 2.0}]
  foreach bank {0 1 2 3} {
    set patterns [list "g_miss_queue\\\[$bank\\\].*"]
    set left [expr {$bank % 2 ? $east_split + $region_gap / 2 : $east_left}]
    set right [expr {$bank % 2 ? $x1 : $east_split - $region_gap / 2}]
    set queue_height [expr {[unit_area $patterns] / $region_utilization / ($right - $left)}]
    if {$bank < 2} {
      set top [expr {$table_bottom - $region_gap}]
      dict set regions queue$bank [list $left [expr {$top - $queue_height}] $right $top]
    } else {
      set bottom [expr {$table_top + $region_gap}]
      dict set regions queue$bank [list $left $bottom $right [expr {$bottom + $queue_height}]]
    }
  }

  # Walker stage under the walker pins in the north strip
  dict set regions walker [list $east_left [expr {$column_top + $region_gap}] $x1 $y1]

  # AHB-Lite slave in the south strip, by its pins
  set ahb_height [expr {$south_strip - $region_gap}]
  set ahb_width [expr {[unit_area $ahb_patterns] / $region_utilization / $ahb_height}]
  dict set regions ahb [list $x0 $y0 [expr {$x0 + $ahb_width}] [expr {$y0 + $ahb_height}]]

  # Distributor at mid-height in the west strip
  # The bank-slot registers take a narrow column between the distributor and
  # the partitions, so that each lies at the end nearest its bank and the
  # wire to the bank's pins starts from a register.
  set slots_right [expr {$column_west - $region_gap}]
  set slots_left [expr {$slots_right - $slot_column}]
  set distributor_right [expr {$slots_left - $region_gap}]
  set distributor_height [expr {[unit_area $distributor_patterns $slot_patterns] / $region_utilization / ($distributor_right - $x0)}]
  set distributor_bottom [expr {$middle - $distributor_height / 2}]
  set distributor_top [expr {$middle + $distributor_height / 2}]
  dict set regions distributor [list $x0 $distributor_bottom $distributor_right $distributor_top]
  dict set regions slots [list $slots_left $distributor_bottom $slots_right $distributor_top]

  # Unit members of each region
  # The walker stage and the slot registers are taken out of their units
  # first. SRAMs join the table's group, so that its placement sees them.
  set members [dict create \
    walker [list $walker_patterns {}] \
    slots [list $slot_patterns {}] \
    table [list $table_patterns $walker_patterns] \
    merge [list $merge_patterns {}] \
    ahb [list $ahb_patterns {}] \
    distributor [list $distributor_patterns $slot_patterns]]
  foreach bank {0 1 2 3} {
    dict set members queue$bank [list [list "g_miss_queue\\\[$bank\\\].*"] {}]
  }

  # Create the regions
  # Each region is exclusive, so that cells of no unit stay outside it. Boxes
  # are snapped to the site and row grid. Cells join them after the swap to
  # scan flops, which makes the flops anew.
  dict for {name box} $regions {
    lassign $box left bottom right top
    set left [expr {max([snap $left $site], $x0)}]
    set right [expr {min([snap $right $site], $x1)}]
    set bottom [expr {max([snap [expr {$bottom - $y0}] $row] + $y0, $y0)}]
    set top [expr {min([snap [expr {$top - $y0}] $row] + $y0, $y1)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    odb::dbGroup_create $region $name
    dict set regions $name [list $left $bottom $right $top]
  }

  # Pins by edge, each unit's ports beside its region
  # The request ports span the distributor's height, the attribute ports the
  # response merge's, and the walker ports the east part of the north edge.
  set_io_pin_constraint -pin_names [port_names {req*}] -region left:$distributor_bottom-$distributor_top
  set_io_pin_constraint -pin_names [port_names {attr*}] -region right:[expr {$middle - $merge_height / 2}]-[expr {$middle + $merge_height / 2}]
  set_io_pin_constraint -pin_names [port_names {walk_*}] -region top:$east_left-$x1
  set ahb_pins_end [expr {$x0 + max(2 * $ahb_width, $ahb_pin_span)}]
  set_io_pin_constraint -pin_names [port_names {ahb_* fabric_clk fabric_rst_n}] -region bottom:$x0-$ahb_pins_end
  set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n scan_*}] -region bottom:$ahb_pins_end-$x1
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 0.288
}

# Taps and macro halos
# Rows are cut around every macro, so that no cell sits in a halo.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Scan flops
swap_scan_flops scan_en

# Put each unit's cells in its region
if {$design eq "s2ac_top"} {
  dict for {name box} $regions {
    set group [$block findGroup $name]
    lassign [dict get $members $name] patterns exclude
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL"} continue
      if {![region_member [$inst getName] $patterns $exclude]} continue
      $group addInst $inst
      incr count
      set master [$inst getMaster]
      if {![$master isBlock]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
    lassign $box left bottom right top
    set utilization [expr {100.0 * $area / (($right - $left) * ($top - $bottom))}]
    puts [format "floorplan: region %s %.2f %.2f %.2f %.2f um, %d cells, %.0f um2, %.1f%% of the box" \
      $name $left $bottom $right $top $count $area $utilization]
  }
}

report_design_area
save_stage 2_floorplan.odb
