# PORT REGISTERS ON THE TREE
# A register behind a long tree wire can sit far from its clock's mean at the slow corner while the
# group means agree at the fast one: in the fourth full pass 34 result registers arrived 116 ps
# late at SS behind a repair buffer on one branch of the tree. A late port register moves to the
# nearest leaf net behind the same clock gate whose registers arrive near the mean at every corner,
# and early ones get a buffer of the tree's kind ahead of them. A late register with no such leaf
# near it moves earlier with its whole branch (pma_bypass_stages). The clock tree step runs this in
# rounds on wires estimated from placement, and the route stage's ECO once more on its extraction,
# where only leaves change: in the eighth full pass the ECO took out the far buffer of a slice
# column crossing, hold fell from -38 to -71 ps, and the session crashed (signal 11) after the
# detailed placement that followed.
source /opt/signoff/sdc.tcl

proc pma_leaf_key {net} {
  # the nearest clock gate above the net, and the inversions on the way
  set inversions 0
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
      return [list [$driver getName] $inversions]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $inversions]
}

proc pma_port_instances {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach side {min max} {
    foreach path [find_timing_paths -from $inputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      dict set found [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[catch {get_cells -of_objects $start} cell] || [llength $cell] == 0} continue
      dict set found [get_full_name $cell] 1
    }
  }
  return $found
}

# {clock {means {corner seconds} registers {name {iterm {corner seconds}}}}}, as sign-off's own
# port budgets measure them
proc pma_port_arrivals {} {
  set result [dict create]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {[dict size $means] == 0} continue
    set registers [dict create]
    dict for {pin corners} $pins {
      dict set registers [get_full_name [get_cells -of_objects $pin]] [list [sta::sta_to_db_pin $pin] $corners]
    }
    dict set result $name [dict create means $means registers $registers]
  }
  return $result
}

proc pma_deviation {corners means} {
  set worst 0.0
  dict for {corner time} $corners {
    set offset [expr {$time - [dict get $means $corner]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc pma_clock_input {inst} {
  set cell [[$inst getMaster] getName]
  if {[string match ICG* $cell]} {
    return [$inst findITerm CLK]
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
    return [$inst findITerm A]
  }
  return NULL
}

# the cells driving the clock pin iterm, nearest first, up to a port or a cell of another kind
proc pma_clock_ancestors {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    lappend found $driver
    set input [pma_clock_input $driver]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $found
}

proc pma_pin_arrivals {iterm clock} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock]} {
    return {}
  }
  return [dict get $arrivals $clock]
}

# BRANCH BYPASS
# After routing, whole branches of the tree read late at the slow corner where no leaf nearby is
# better (sixth full pass: 102 of 149 port registers of core_clk 30 to 58 ps late, most of them
# behind twelve balancing buffers in a row). For a late register the nearest buffer above it that
# drives a single pin is taken out, and its load joins the buffer's input net, when every port
# register below then lands nearer the mean at every corner by the arrivals measured now. Returns
# the late registers left as they were.
proc pma_bypass_stages {clock means registers ports late} {
  set below [dict create]
  set ancestors [dict create]
  dict for {name entry} $registers {
    set chain [pma_clock_ancestors [lindex $entry 0]]
    dict set ancestors $name $chain
    foreach inst $chain {
      dict lappend below [$inst getName] $name
    }
  }

  set moved [dict create]
  set left {}
  foreach name $late {
    if {[dict exists $moved $name]} continue
    set done 0
    foreach inst [dict get $ancestors $name] {
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      # the buffers at the ends of a slice column crossing stay
      if {[string match clkbuf_cross_* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue

      # a branch holding a register moved this round is left for the next one
      set sinks [dict get $below [$inst getName]]
      set clash 0
      foreach sink $sinks {
        if {[dict exists $moved $sink]} {
          set clash 1
        }
      }
      if {$clash} break

      set load [lindex $loads 0]
      set after [pma_pin_arrivals $load $clock]
      set before [pma_pin_arrivals [$inst findITerm A] $clock]
      if {[dict size $after] == 0 || [dict size $before] == 0} continue
      set old 0.0
      set new 0.0
      foreach sink $sinks {
        if {![dict exists $ports $sink]} continue
        dict for {corner time} [lindex [dict get $registers $sink] 1] {
          set offset [expr {$time - [dict get $means $corner]}]
          set saved [expr {[dict get $after $corner] - [dict get $before $corner]}]
          set old [expr {max($old, abs($offset))}]
          set new [expr {max($new, abs($offset - $saved))}]
        }
      }
      if {$new >= $old - 2e-12} continue

      utl::info FLW 976 [format "%s taken out above %s on %s: %d registers below it, port registers %.1f ps from the mean at most, %.1f ps expected" \
        [$inst getName] $name $clock [llength $sinks] [expr {$old * 1e12}] [expr {$new * 1e12}]]
      foreach sink $sinks {
        dict set moved $sink 1
      }
      set input_net [[$inst findITerm A] getNet]
      $load disconnect
      $load connect $input_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set done 1
      break
    }
    if {!$done && ![dict exists $moved $name]} {
      lappend left $name
    }
  }
  return $left
}

# One round over every clock; returns the number of registers over the tolerance, and changes
# them where apply is set.
proc pma_port_round {block ports buffer label tolerance apply branches} {
  set total 0
  dict for {clock data} [pma_port_arrivals] {
    set changed 0
    set means [dict get $data means]
    set registers [dict get $data registers]

    # Leaf nets whose registers all arrive within half the tolerance. Each takes a quarter more
    # loads at most in a round, and only from registers within 30 um, since a leaf given eight
    # registers from 40 um away went 50 ps later in a trial on the slice.
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {30 * $dbu}]
    set leaves [dict create]
    dict for {name entry} $registers {
      lassign $entry iterm corners
      dict lappend leaves [[$iterm getNet] getName] [expr {abs([pma_deviation $corners $means])}]
    }
    set good [dict create]
    set room [dict create]
    dict for {name offsets} $leaves {
      if {[tcl::mathfunc::max {*}$offsets] > $tolerance / 2 || [llength $offsets] > 48} continue
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          dict lappend good [pma_leaf_key $net] [list $net $x $y]
          dict set room $name [expr {max(1, [llength $offsets] / 4)}]
        }
      }
    }

    set early [dict create]
    set leafless {}
    set worst 0.0
    set count 0
    dict for {name entry} $registers {
      if {![dict exists $ports $name]} continue
      incr count
      lassign $entry iterm corners
      set offset [pma_deviation $corners $means]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {abs($offset) <= $tolerance} continue
      incr changed
      if {!$apply} continue
      set net [$iterm getNet]
      if {$offset < 0} {
        dict lappend early [$net getName] $iterm
        continue
      }
      set key [pma_leaf_key $net]
      lassign [$iterm getAvgXY] found x y
      set best ""
      if {[dict exists $good $key]} {
        foreach candidate [dict get $good $key] {
          lassign $candidate candidate_net candidate_x candidate_y
          if {[dict get $room [$candidate_net getName]] == 0} continue
          set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
          if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
            set best $candidate_net
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        lappend leafless [list $name $offset]
        continue
      }
      dict incr room [$best getName] -1
      $iterm disconnect
      $iterm connect $best
    }

    if {[llength $leafless] > 0} {
      set order [lmap item [lsort -real -decreasing -index 1 $leafless] {lindex $item 0}]
      if {!$branches} {
        set left $order
      } else {
        set left [pma_bypass_stages $clock $means $registers $ports $order]
      }
      foreach name $left {
        utl::warn FLW 975 [format "%s on %s is late and neither a leaf near it nor a buffer above it brings it near the mean" \
          $name $clock]
      }
    }

    # A branch taken out above leaves the placement estimates stale, and insert_buffer then stops on
    # EST-0104.
    if {$branches && [dict size $early] > 0} {
      estimate_parasitics -placement
    }
    dict for {name loads} $early {
      set x 0
      set y 0
      set pins {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set index [llength [$block getInsts]]
      insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins $pins \
        -location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]] \
        -buffer_name clkbuf_port_$index -net_name clknet_port_$index
    }
    utl::info FLW 974 [format "%s: %d port registers of %s, the farthest %.1f ps from the mean, %d beyond %.1f ps" \
      $label $count $clock [expr {$worst * 1e12}] $changed [expr {$tolerance * 1e12}]]
    incr total $changed
  }
  return $total
}

proc pma_balance_port_registers {block tolerance rounds} {
  set ports [pma_port_instances]
  set buffer ""
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer [[$inst getMaster] getName]
      break
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    if {[pma_port_round $block $ports $buffer "round $round" $tolerance 1 1] == 0} {
      return
    }
    detailed_placement
    estimate_parasitics -placement
  }
  pma_port_round $block $ports $buffer "after round $rounds" $tolerance 0 0
}

# One round on the routed database's extraction, for the route stage's ECO; with apply at 0 it
# only reports.
proc pma_port_registers_eco {label tolerance apply} {
  set block [ord::get_db_block]
  set buffer ""
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer [[$inst getMaster] getName]
      break
    }
  }
  pma_port_round $block [pma_port_instances] $buffer $label $tolerance $apply 0
}
