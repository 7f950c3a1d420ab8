# FAR REGISTERS ON A LEAF
# Sink clustering can put a register on a leaf net far from the rest of its sinks. In the ninth
# full pass clknet_leaf_28, driven from the channel at (98, 312), also fed a dispatch register at
# (43, 235), 133 um away, and sign-off read 157 ps of slew at its clock pin. A register more than
# 40 um from its leaf buffer moves to the leaf net of the same tree whose buffer is nearest to it.
proc pma_far_registers {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($limit * $dbu)}]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![regexp {^clknet_(leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_)(.+)$} [$net getName] -> kind tree]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend leaves $tree [list $net $x $y]
      }
    }
  }

  set moved 0
  dict for {tree nets} $leaves {
    foreach leaf $nets {
      lassign $leaf net driver_x driver_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $reach} continue
        set best ""
        foreach other $nets {
          lassign $other other_net other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_net ne $net && ($best eq "" || $other_distance < $best_distance)} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best eq "" || $best_distance > $reach} {
          utl::warn FLW 986 [format "%s is %.1f um from its leaf buffer on %s and no other leaf is within %.0f um" \
            [[$iterm getInst] getName] [expr {$distance / double($dbu)}] [$net getName] $limit]
          continue
        }
        utl::info FLW 987 [format "%s moves from %s, %.1f um away, to %s, %.1f um away" [[$iterm getInst] getName] \
          [$net getName] [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  return $moved
}

set block [ord::get_db_block]
pma_far_registers $block 40.0

# TREE NETS ACROSS THE SLICE COLUMN
# The slices block M1 to M6 and M7 runs north to south, so a tree net from one strip to the other
# can only cross in a channel between two slices. The tree builder ignores this: in the seventh
# full pass the global router took the branch from (43, 247) in the west strip to (192, 241) in
# the east strip 80 um north through the west strip and the channel, 89 fF of wire in steps of M4
# and M5, and the east strip's registers arrived 450 ps late. Such a net now crosses between two
# buffers of the tree's kind at the ends of the channel nearest to it.
proc pma_cross_column {block} {
  set buffer_master ""
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer_master [$inst getMaster]
      break
    }
  }

  # the column's sides and the channels between its slices
  set west ""
  set east ""
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_slice* [$inst getName]]} continue
    set box [$inst getBBox]
    if {$west eq "" || [$box xMin] < $west} {
      set west [$box xMin]
    }
    if {$east eq "" || [$box xMax] > $east} {
      set east [$box xMax]
    }
    lappend spans [list [$box yMin] [$box yMax]]
  }
  set channels {}
  set spans [lsort -integer -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    lappend channels [expr {([lindex $spans $index-1 1] + [lindex $spans $index 0]) / 2}]
  }
  if {[llength $channels] == 0} {
    utl::error FLW 978 "no channel between slices found for the tree's crossings"
  }

  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set crossed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    if {$driver_x > $west && $driver_x < $east} continue
    set far {}
    set far_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {($driver_x < $west && $x > $east) || ($driver_x > $east && $x < $west)} {
        lappend far $iterm
        incr far_y $y
      }
    }
    if {[llength $far] == 0} continue
    set far_y [expr {$far_y / [llength $far]}]

    set channel ""
    foreach y $channels {
      set detour [expr {abs($y - $driver_y) + abs($y - $far_y)}]
      if {$channel eq "" || $detour < $best} {
        set channel $y
        set best $detour
      }
    }
    set west_x [expr {$west - [$buffer_master getWidth] - $site_width}]
    set east_x [expr {$east + $site_width}]
    if {$driver_x < $west} {
      set near_x $west_x
      set far_x $east_x
    } else {
      set near_x $east_x
      set far_x $west_x
    }

    set name [$net getName]
    set near_buffer [odb::dbInst_create $block $buffer_master clkbuf_cross_near_$crossed]
    set far_buffer [odb::dbInst_create $block $buffer_master clkbuf_cross_far_$crossed]
    set channel_net [odb::dbNet_create $block clknet_cross_$crossed]
    set far_net [odb::dbNet_create $block clknet_cross_far_$crossed]
    $channel_net setSigType CLOCK
    $far_net setSigType CLOCK
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$near_buffer findITerm A] connect $net
    [$near_buffer findITerm Y] connect $channel_net
    [$far_buffer findITerm A] connect $channel_net
    [$far_buffer findITerm Y] connect $far_net
    $near_buffer setLocation $near_x $channel
    $near_buffer setPlacementStatus PLACED
    $far_buffer setLocation $far_x $channel
    $far_buffer setPlacementStatus PLACED
    utl::info FLW 979 [format "%s crosses the slice column in the channel at y %.1f um, %d loads behind it" \
      $name [expr {double($channel) / [$block getDbUnitsPerMicron]}] [llength $far]]
    incr crossed
  }
  return $crossed
}

set block [ord::get_db_block]
if {[pma_cross_column $block] > 0} {
  detailed_placement
}


# PARTITION CLOCK NET
# Each clock's partition pins hang on a net of their own, driven by a buffer beside the clock
# port and buffered along its length like the tree's long wires. Within the top's tree they were
# clocked 400 to 500 ps after the root, and their own trees add about 300 ps more at SS.
set block [ord::get_db_block]
set partition_pins [dict create]
foreach item $::pma_partition_clocks {
  lassign $item iterm name
  dict lappend partition_pins $name $iterm
}
dict for {name pins} $partition_pins {
  set root [$block findNet $name]
  set port [lindex [$root getBTerms] 0]
  lassign [$port getFirstPinLocation] found x y
  set buffer_master ""
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer_master [$inst getMaster]
      break
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_partitions_$name]
  set net [odb::dbNet_create $block clknet_partitions_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
if {[dict size $partition_pins] > 0} {
  estimate_parasitics -placement
  repair_clock_nets
  utl::info FLW 970 "[llength $::pma_partition_clocks] partition clock pins on a net of their own"
}


# SCAN CHAINS IN CLOCK ORDER
# Placement stitched each chain through every clock gate and tree branch in its band, and at the
# fast corner about 4,700 of the 5,300 hold misses left after repair were shift paths between
# them. Each chain keeps its flops and its ports, and is reordered now that the tree is built: the
# flops behind one clock gate stay together, those on one leaf net of the tree follow each other,
# and each step goes to the nearest flop, group or leaf still free.
proc pma_nearest_order {items start} {
  # items: {x y payload}; returns the payloads from the one nearest to start onwards
  lassign $start x y
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y
    lappend order [lindex $item 2]
  }
  return $order
}

proc pma_centre {members} {
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc pma_clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      return [$driver getName]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The next SI or scan_out reached from a net through buffers, with the load on the net itself
# that leads there.
proc pma_chain_sink {net} {
  set queue [list [list $net ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current first
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list out $bterm [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set hop [expr {$first eq "" ? $iterm : $first}]
      if {[[$iterm getMTerm] getName] eq "SI" && [pma_is_scan_flop $inst]} {
        return [list si $iterm $hop]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $hop]
        }
      }
    }
  }
  return {}
}

proc pma_reorder_chains {block} {
  set chains 0
  set transitions 0
  set removed 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue

    # follow the chain from its port through any buffers
    set members {}
    set in_net ""
    set end_load ""
    while {[llength $members] <= [llength [$block getInsts]]} {
      set sink [pma_chain_sink $net]
      if {[llength $sink] == 0} break
      lassign $sink kind object hop
      if {$kind eq "out"} {
        set end_load $hop
        break
      }
      set inst [$object getInst]
      if {[[$inst getMaster] isBlock]} break
      if {$in_net eq ""} {
        set in_net [$object getNet]
      }
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $members] < 2 || $end_load eq ""} continue

    # gate, then leaf net
    set start [[lindex $members 0] getLocation]
    set gates [dict create]
    foreach inst $members {
      set clock [$inst findITerm CLK]
      dict set gates [pma_clock_gate_of $clock] [[$clock getNet] getName] $inst 1
    }
    set gate_items {}
    dict for {gate leaves} $gates {
      set all {}
      dict for {leaf flops} $leaves {
        lappend all {*}[dict keys $flops]
      }
      lappend gate_items [list {*}[pma_centre $all] $gate]
    }
    set order {}
    set position $start
    foreach gate [pma_nearest_order $gate_items $position] {
      set leaf_items {}
      dict for {leaf flops} [dict get $gates $gate] {
        lappend leaf_items [list {*}[pma_centre [dict keys $flops]] $leaf]
      }
      foreach leaf [pma_nearest_order $leaf_items $position] {
        set flop_items {}
        foreach inst [dict keys [dict get $gates $gate $leaf]] {
          lappend flop_items [list {*}[$inst getLocation] $inst]
        }
        foreach inst [pma_nearest_order $flop_items $position] {
          lappend order $inst
          set position [$inst getLocation]
        }
        incr transitions
      }
    }

    # stitch again in the new order, each SI straight from the QN before it
    set links [list $in_net]
    foreach inst [lrange $order 0 end-1] {
      lappend links [[$inst findITerm QN] getNet]
    }
    set old_nets {}
    foreach inst $order link $links {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $link
    }
    set last [[[lindex $order end] findITerm QN] getNet]
    $end_load disconnect
    $end_load connect $last

    # buffers left with nothing to drive
    set pending [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $old_nets]
    set gone [dict create]
    while {[llength $pending] > 0} {
      set pending [lassign $pending old]
      if {[dict exists $gone $old]} continue
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        dict set gone $old 1
        odb::dbNet_destroy $old
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0 && $driver ne "" \
          && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        dict set gone $old 1
        odb::dbNet_destroy $old
        incr removed
        if {$input ne "NULL"} {
          lappend pending $input
        }
      }
    }
    incr chains
  }
  utl::info FLW 972 "$chains scan chains reordered by clock gate and leaf net, $transitions leaf groups, $removed chain buffers removed"
}

source $::env(PMA_FLOW)/common/scan_util.tcl
pma_reorder_chains $block


# CLOCK GROUPS
# Every group of sinks (a branch of a free tree, the registers behind one clock gate, the registers
# inside one partition) is delayed at its own root, one buffer a round, until its mean arrival at
# the fast corner is within half a buffer of the latest group of its clock as it was before. A
# partition's arrival is its pin's plus the mean of the clock tree paths in its fast view. The fast
# corner is used because hold binds at the partition boundaries: the partitions' trees are made of
# buffers and shrink to about 60% from SS to FF, the top's long wires only to about 83%, and
# balanced at SS the partition outputs missed hold at the top by 110 ps.
proc pma_view_latency {master pin} {
  foreach file $::env(FAST_LIB_FILES) {
    if {[file tail $file] ne "${master}_fast.lib"} continue
    set values {}
    set current ""
    set kind ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set current $name
      } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
        set kind tree
      } elseif {$kind eq "tree" && [regexp {values\s*\(\s*"([-0-9.eE]+)"} $line -> value]} {
        if {$current eq $pin} {
          lappend values $value
        }
        set kind ""
      }
    }
    close $channel
    if {[llength $values] == 0} {
      return 0.0
    }
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return 0.0
}

proc pma_clock_groups {block} {
  set pins [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    dict set pins [sta::sta_to_db_pin $pin] $pin
  }
  foreach cell [get_cells *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      foreach pin [get_pins -of_objects $cell] {
        dict set pins [sta::sta_to_db_pin $pin] $pin
      }
    }
  }

  # each sink with its group and the clock nets above it, leaf first
  set groups [dict create]
  set members [dict create]
  set owners [dict create]
  dict for {iterm pin} $pins {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set partition [$master isBlock]
    if {!$partition && (![$master isSequential] || [string match ICG* [$master getName]])} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set gate ""
    set path {}
    while {[llength [$net getBTerms]] == 0} {
      lappend path $net
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} break
      set cell [[$driver getMaster] getName]
      if {[string match ICG* $cell]} {
        if {$gate eq ""} {
          set gate $driver
        }
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        set input [$driver findITerm A]
      } else {
        break
      }
      set net [$input getNet]
    }
    if {[llength [$net getBTerms]] == 0} continue
    set offset 0.0
    if {$partition} {
      set key [list partition [$inst getName]]
      set offset [pma_view_latency [$master getName] [[$iterm getMTerm] getName]]
    } elseif {$gate ne ""} {
      set key [list gate [$gate getName]]
    } else {
      set key [list tree [[lindex [$net getBTerms] 0] getName]]
    }
    dict set groups $key clock [[lindex [$net getBTerms] 0] getName]
    dict set groups $key offset $offset
    dict lappend members $key [list $pin $iterm $path]
    foreach step $path {
      dict set owners $step $key 1
    }
  }

  dict for {key sinks} $members {
    dict set groups $key sinks $sinks
  }
  set parts [dict create]
  set roots [dict create]
  set loose [dict create]

  # A group is delayed at the highest nets that carry its sinks alone, or at a sink itself
  # where its leaf net is shared. A free tree is split at those nets, so that each of its
  # branches is balanced on its own.
  set split [dict create]
  dict for {key group} $groups {
    foreach sink [dict get $group sinks] {
      lassign $sink pin iterm path
      set top ""
      foreach step $path {
        if {[dict size [dict get $owners $step]] != 1} break
        set top $step
      }
      set part $key
      if {[lindex $key 0] eq "tree"} {
        set part [list tree [expr {$top eq "" ? [[$iterm getNet] getName] : [$top getName]}]]
      }
      dict set split $part clock [dict get $group clock]
      dict set split $part offset [dict get $group offset]
      dict lappend parts $part $sink
      if {$top eq ""} {
        dict lappend loose $part $iterm
      } else {
        dict lappend roots $part $top
      }
    }
  }
  dict for {part sinks} $parts {
    dict set split $part sinks $sinks
    dict set split $part roots [expr {[dict exists $roots $part] ? [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $roots $part]] : {}}]
    dict set split $part loose [expr {[dict exists $loose $part] ? [dict get $loose $part] : {}}]
  }

  # A clock gate is delayed at its own clock pin, ahead of the gate, so that its enable keeps the
  # time that its registers get. Below the gate, the enables of the measurement controller's copy
  # gates lost the whole delay and missed setup by up to 85 ps.
  dict for {part group} $split {
    if {[lindex $part 0] ne "gate"} continue
    set gate [$block findInst [lindex $part 1]]
    dict set split $part roots {}
    dict set split $part loose [list [$gate findITerm CLK]]
  }
  return $split
}

proc pma_group_arrivals {groups} {
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {key group} $groups {
    set sum 0.0
    set count 0
    foreach sink [dict get $group sinks] {
      set arrival [get_property [lindex $sink 0] arrival_min_rise]
      if {![string is double -strict $arrival]} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count > 0} {
      dict set means $key [expr {$sum / $count + [dict get $group offset]}]
    }
  }
  return $means
}

# one buffer between a net and the given loads, placed at their centre
proc pma_delay_loads {block master net loads name} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set buffer [odb::dbInst_create $block $master clkbuf_group_$name]
  set output [odb::dbNet_create $block clknet_group_$name]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
}

proc pma_balance_groups {block groups} {
  set means [pma_group_arrivals $groups]
  set buffer_master ""
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer_master [$inst getMaster]
      break
    }
  }
  set latest [dict create]
  dict for {key mean} $means {
    utl::info FLW 967 [format "clock group %s on %s at %.1f ps" $key [dict get $groups $key clock] $mean]
    set clock [dict get $groups $key clock]
    if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
      dict set latest $clock $mean
    }
  }

  # COMMON DELAY
  # The delay that every group of a clock on the top's tree needs goes in once, as a chain of
  # buffers between the clock port and the root of the tree; the partitions' own net stays ahead
  # of it. Put in at each group's roots instead, it took 1,306 BUFx24 in the second full pass,
  # clustered where the groups' roots meet, and their current set the top's worst static drop.
  set added 0
  dict for {clock late} $latest {
    set chained 0
    set keys {}
    dict for {key group} $groups {
      if {[dict get $group clock] eq $clock && [lindex $key 0] ne "partition" && [dict exists $means $key]} {
        lappend keys $key
      }
    }
    if {[llength $keys] == 0} continue
    set head [[$block findBTerm $clock] getNet]
    set step 25.0
    for {set round 0} {$round < 24} {incr round} {
      set common ""
      foreach key $keys {
        set need [expr {$late - [dict get $means $key]}]
        if {$common eq "" || $need < $common} {
          set common $need
        }
      }
      if {$common <= $step / 2} break
      set loads {}
      foreach iterm [$head getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_partitions_* [[$iterm getInst] getName]]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 0} break
      pma_delay_loads $block $buffer_master $head $loads root_${clock}_$round
      set head [$block findNet clknet_group_root_${clock}_$round]
      incr chained
      detailed_placement
      estimate_parasitics -placement
      set later [pma_group_arrivals $groups]
      set before [dict get $means [lindex $keys 0]]
      set step [expr {max([dict get $later [lindex $keys 0]] - $before, 5.0)}]
      set means $later
    }
    utl::info FLW 973 [format "%d %s in the common chain of %s, %.1f ps still to each group's roots at least" \
      $chained [$buffer_master getName] $clock [expr {$common eq "" ? 0.0 : max($common, 0.0)}]]
  }

  set steps [dict create]
  for {set round 0} {$round < 16} {incr round} {
    set late {}
    dict for {key mean} $means {
      set step [expr {[dict exists $steps $key] ? [dict get $steps $key] : 25.0}]
      if {[dict get $latest [dict get $groups $key clock]] - $mean > $step / 2} {
        lappend late $key
      }
    }
    if {[llength $late] == 0} break

    # The late groups' loads on one shared net, such as the clock pins of the gates on one leaf,
    # share one buffer a round. Each gate had a chain of its own, and the eight chains of the
    # response queue's gates stood on one spot: 65 BUFx24 within 10 um gave the top's worst
    # static drop on VSS.
    set shared [dict create]
    foreach key $late {
      foreach root [dict get $groups $key roots] {
        set loads {}
        foreach iterm [$root getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        pma_delay_loads $block $buffer_master $root $loads $added
        incr added
      }
      foreach iterm [dict get $groups $key loose] {
        dict lappend shared [$iterm getNet] $iterm
      }
    }
    dict for {net loads} $shared {
      pma_delay_loads $block $buffer_master $net $loads $added
      incr added
    }
    detailed_placement
    estimate_parasitics -placement
    set later [pma_group_arrivals $groups]
    foreach key $late {
      dict set steps $key [expr {max([dict get $later $key] - [dict get $means $key], 5.0)}]
    }
    set means $later
  }
  dict for {key mean} $means {
    utl::info FLW 968 [format "clock group %s on %s now at %.1f ps" $key [dict get $groups $key clock] $mean]
  }
  utl::info FLW 969 "$added [$buffer_master getName] added at the roots of the clock groups"
}

set groups [pma_clock_groups $block]
pma_balance_groups $block $groups



# PORT REGISTERS
# Sign-off holds every register on a port path to within 49 ps (5% of the period) of its clock's
# mean arrival at each corner, and the groups above are balanced on their means at the fast corner
# only. The routed tree moves them against the mean: in the ninth full pass the result registers
# behind the slice column crossing went from 24 ps late on placement estimates to 56 ps late after
# routing, and those on the west strip's branches from 0 to 20 ps early. The tree stage holds them
# to 12 ps, so that about 35 ps remain for that.
source $::env(PMA_FLOW)/common/port_registers.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
pma_balance_port_registers $block 12e-12 6
set ::pma_port_registers_done 1

source $::env(PMA_FLOW)/pma_top/repair_budget.tcl

source $::env(PMA_FLOW)/common/post_cts.tcl
