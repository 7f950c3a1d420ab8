# Holds a placed database and the flow's settings to the floorplan and scan targets of the plan.
# Run by openroad -exit -no_init with these variables in the environment:
#   CHECK_DB        placed .odb, or CHECK_DEF with CHECK_LEFS (tech LEF first)
#   CHECK_LEVEL     pma_slice, pma_fit or pma_top
#   CHECK_RTLIL     the elaborated design before flattening, which names the synchronizer
#                   wrappers' instances (optional; without it no synchronizer is known)
#   and the flow's settings under their own names: MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
#   MACRO_ROWS_HALO_X, MACRO_ROWS_HALO_Y and PMA_SCAN_DOMAINS (clock count ...)
# Exits 1 on a violation and 2 when it cannot run.

# TARGETS OF THE PLAN
# utilization: standard cells over the rows, in percent, with the band allowed at placement
# halo: least distance from a macro to the rows, in um
# pins: {direction name-pattern side layers}, first match binds
set targets {
  pma_slice {
    utilization {52 3}
    max_layer M6
    halo 0.9
    macros paired_channels
    channel {5.0 7.0}
    pins {
      {INPUT * west {M4 M6}}
      {OUTPUT * east {M4 M6}}
    }
    supply_layer M6
  }
  pma_fit {
    utilization {58 3}
    max_layer M6
    halo 0.9
    macros none
    pins {
      {INPUT * west {M4 M6}}
      {OUTPUT * south {M5}}
    }
    supply_layer M6
  }
  pma_top {
    utilization {0 70}
    max_layer M7
    halo 0.9
    macros pins_east
    pins {
      {INPUT res_tready east {M4 M6}}
      {INPUT {scan_in\[1[6-9]\]} east {M6}}
      {INPUT {scan_in\[2[01]\]} east {M6}}
      {INPUT * west {M4 M6}}
      {OUTPUT ing_ready west {M4 M6}}
      {OUTPUT * east {M4 M6}}
    }
    supply_layer M9
    reserved_m7 3
  }
}
set max_chain 1000

set failures 0
set checks 0
proc pass {what} {
  global checks
  incr checks
  puts "PASS $what"
}
proc fail {what} {
  global checks failures
  incr checks
  incr failures
  puts "FAIL $what"
}
proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc cannot_run {message} {
  puts "ERROR check_floorplan cannot run: $message"
  exit 2
}

if {[catch {
# INPUTS
if {![info exists ::env(CHECK_LEVEL)]} {
  cannot_run "CHECK_LEVEL is not set"
}
set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
  cannot_run "no targets for $level"
}
set target [dict get $targets $level]
set settings {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PMA_SCAN_DOMAINS} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    cannot_run "setting $key not given"
  }
  dict set settings $key $::env($key)
}

if {[catch {
  if {[info exists ::env(CHECK_DB)]} {
    if {![file exists $::env(CHECK_DB)]} {
      error "no database $::env(CHECK_DB)"
    }
    read_db $::env(CHECK_DB)
  } else {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_DEF)
  }
} message]} {
  cannot_run $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "no block in the database"
}
if {[$block getName] ne $level} {
  cannot_run "the database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# ROUTING LAYERS
if {[dict get $settings MIN_ROUTING_LAYER] eq "M2"} {
  pass "lowest signal layer M2"
} else {
  fail "lowest signal layer is [dict get $settings MIN_ROUTING_LAYER], the plan says M2"
}
if {[dict get $settings MAX_ROUTING_LAYER] eq [dict get $target max_layer]} {
  pass "highest signal layer [dict get $target max_layer]"
} else {
  fail "highest signal layer is [dict get $settings MAX_ROUTING_LAYER], the plan says [dict get $target max_layer]"
}
set top_routing [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
      incr high
      break
    }
  }
}
if {$high == 0} {
  pass "no signal wire above [dict get $target max_layer]"
} else {
  fail "$high signal nets have wires above [dict get $target max_layer]"
}

# UTILIZATION OVER THE ROWS
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {$row_area <= 0} {
  fail "no rows"
} else {
  set utilization [expr {100.0 * $cell_area / $row_area}]
  lassign [dict get $target utilization] aim band
  set text "utilization over the rows [format %.1f $utilization]% ([format %.0f [expr {$cell_area / $dbu / $dbu}]] um2 of cells over [format %.0f [expr {$row_area / $dbu / $dbu}]] um2 of rows)"
  if {$aim == 0} {
    if {$utilization <= $band} {
      pass "$text, at most $band%"
    } else {
      fail "$text, above $band%"
    }
  } elseif {abs($utilization - $aim) <= $band} {
    pass "$text, plan $aim% +-$band"
  } else {
    fail "$text, plan $aim% +-$band"
  }
}

# MACROS: INSIDE, APART, KEEP-OUTS, ORIENTATION
proc pin_side {inst} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend xs [expr {([$geometry xMin] + [$geometry xMax]) / 2.0}]
        lappend ys [expr {([$geometry yMin] + [$geometry yMax]) / 2.0}]
      }
    }
  }
  if {$xs eq ""} {
    return none
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set sides [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
  # the side in the placed orientation
  set orient [$inst getOrient]
  set mapping [dict create \
    R0 {west west east east south south north north} \
    MY {west east east west south south north north} \
    MX {west west east east south north north south} \
    R180 {west east east west south north north south}]
  if {![dict exists $mapping $orient]} {
    return $orient
  }
  return [dict get $mapping $orient $side]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set plan_halo [expr {round([dict get $target halo] * $dbu)}]
if {$halo_x < $plan_halo || $halo_y < $plan_halo} {
  fail "row halo [dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um, below the plan's [dict get $target halo] um"
} else {
  pass "row halo [dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um"
}
set bad_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    incr bad_macros
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
    incr bad_macros
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
      incr bad_macros
    }
  }
  # rows keep the halo
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$rbox yMax]} {
      fail "row [$row getName] enters the keep-out of macro $name"
      incr bad_macros
      break
    }
  }
}
if {$bad_macros == 0} {
  pass "[llength $macros] macros fixed inside the core, apart, rows outside their keep-outs"
}

switch [dict get $target macros] {
  none {
    if {[llength $macros] == 0} {
      pass "no macros"
    } else {
      fail "[llength $macros] macros where the plan has none"
    }
  }
  pins_east {
    set wrong 0
    foreach inst $macros {
      if {[[$inst getMaster] getType] ne "BLOCK"} continue
      set side [pin_side $inst]
      if {$side ne "east" && [regexp {^fakeram} [[$inst getMaster] getName]]} {
        fail "macro orientation: [$inst getName] ([$inst getOrient]) has its pins on the $side edge, the plan faces them east"
        incr wrong
      }
    }
    if {$wrong == 0} {
      pass "memory macros face their pins east"
    }
  }
  paired_channels {
    set row {}
    foreach inst $macros {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
    set row [lsort -integer -index 0 $row]
    set wrong 0
    if {[llength $row] % 2 != 0 || [llength $row] == 0} {
      fail "macro orientation: [llength $row] macros cannot stand in pairs"
      incr wrong
    }
    lassign [dict get $target channel] channel_min channel_max
    for {set index 0} {$index + 1 < [llength $row]} {incr index 2} {
      set west [lindex $row $index 1]
      set east [lindex $row [expr {$index + 1}] 1]
      if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
        fail "macro orientation: pair [$west getName] ([$west getOrient], pins [pin_side $west]) and [$east getName] ([$east getOrient], pins [pin_side $east]) do not face each other"
        incr wrong
        continue
      }
      set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
      if {$channel < $channel_min || $channel > $channel_max} {
        fail "macro channel between [$west getName] and [$east getName] is [format %.2f $channel] um, plan $channel_min to $channel_max"
        incr wrong
      }
    }
    foreach item $row {
      set inst [lindex $item 1]
      if {[[$inst getBBox] yMax] != [[[lindex $row 0 1] getBBox] yMax] || [$core yMax] - [[$inst getBBox] yMax] > 0.3 * $dbu} {
        fail "macro [$inst getName] is not in the row along the north edge"
        incr wrong
      }
    }
    if {$wrong == 0} {
      pass "[llength $row] macros in mirrored pairs along the north edge, pins facing shared channels"
    }
  }
}

# TAPS IN EVERY ROW SEGMENT
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
  }
}
if {$bare == 0} {
  pass "a tap in each of [llength [$block getRows]] row segments"
} else {
  fail "$bare row segments without a tap"
}

# PINS: SIDES AND LAYERS
proc bterm_side {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
set wrong_pins 0
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}$layers
    continue
  }
  incr signal_pins
  if {$layers eq ""} {
    fail "pin side: $name is not placed"
    incr wrong_pins
    continue
  }
  set rule ""
  foreach candidate [dict get $target pins] {
    lassign $candidate direction pattern
    if {[$bterm getIoType] eq $direction && [string match $pattern $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} continue
  lassign $rule direction pattern side allowed
  set actual [bterm_side $bterm]
  if {$actual ne $side} {
    fail "pin side: $name is on the $actual edge, the plan puts it on the $side edge"
    incr wrong_pins
  }
  foreach layer $layers {
    if {$layer ni $allowed} {
      fail "pin layer: $name is on $layer, the plan allows $allowed"
      incr wrong_pins
    }
  }
}
if {$wrong_pins == 0} {
  pass "$signal_pins signal pins on their planned edges and layers"
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers eq [list [dict get $target supply_layer]]} {
  pass "supply pins on [dict get $target supply_layer]"
} else {
  fail "supply pins on {$supply_layers}, the plan says [dict get $target supply_layer]"
}

# RESERVED M7 TRACKS
if {[dict exists $target reserved_m7]} {
  set step [dict get $target reserved_m7]
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  set tracks [$grid getGridX]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set missing 0
  set phase ""
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {[dict exists $blocked [lindex $tracks $index]]} {
      set phase [expr {$index % $step}]
      break
    }
  }
  if {$phase eq ""} {
    fail "no M7 track is reserved"
  } else {
    for {set index $phase} {$index < [llength $tracks]} {incr index $step} {
      if {![dict exists $blocked [lindex $tracks $index]]} {
        incr missing
      }
    }
    if {$missing == 0} {
      pass "every ${step}rd M7 track blocked over the whole die ([dict size $blocked] tracks)"
    } else {
      fail "$missing reserved M7 tracks not blocked over the whole die"
    }
  }
}

# SCAN CHAINS
# Chains are traced from each scan input through buffers and inverters, SI to QN, to a scan output.
set synchronizers {}
if {[info exists ::env(CHECK_RTLIL)] && $::env(CHECK_RTLIL) ne ""} {
  if {![file exists $::env(CHECK_RTLIL)]} {
    cannot_run "no elaborated design $::env(CHECK_RTLIL)"
  }
  set rtlil [open $::env(CHECK_RTLIL)]
  while {[gets $rtlil line] >= 0} {
    if {[regexp {^module \\(pma_sync|pma_reset_sync)\$[^.]+\.(\S+)$} $line -> module path]} {
      lappend synchronizers [list "$path." $module]
    }
  }
  close $rtlil
}
proc synchronizer_of {inst} {
  global synchronizers
  set name [string map {\\ {}} [$inst getName]]
  foreach item $synchronizers {
    if {[string first [lindex $item 0] $name] == 0} {
      return $item
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![regexp {^ICG} [$master getName]]}]
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set cell [$candidate getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^ICG} $master]} {
          set next [$cell findITerm CLK]
        } elseif {[llength [$cell getITerms]] <= 4} {
          foreach input [$cell getITerms] {
            if {[$input isInputSignal]} {
              set next $input
            }
          }
        }
      }
    }
    set iterm $next
  }
  return ""
}

# the scan flops and the buffers or inverters reached from a net, with inversions counted
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {$queue ne ""} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list iterm $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $inverted]
          }
        }
      } elseif {[regexp {^INV} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {!$inverted}]]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
  }
  return $found
}

set domains [dict get $settings PMA_SCAN_DOMAINS]
set planned 0
foreach {clock count} $domains {
  incr planned $count
}
set chains {}
set on_chain {}
set chain_errors 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [scan_loads $net]
  set flops {}
  set inverted 0
  set end ""
  set current $loads
  while {1} {
    if {[llength $current] != 1} {
      if {[llength $current] == 0 && $flops eq ""} {
        break
      }
      fail "scan chain from scan_in\[$bit\] branches or breaks after [llength $flops] flops"
      incr chain_errors
      set flops {}
      break
    }
    lassign [lindex $current 0] kind object parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      fail "scan chain from scan_in\[$bit\] loops at [$object getName]"
      incr chain_errors
      set flops {}
      break
    }
    dict set on_chain [$object getName] $bit
    lappend flops $object
    set inverted [expr {!$inverted}]
    set current [scan_loads [[$object findITerm QN] getNet]]
  }
  if {$flops eq ""} continue
  dict set chains $bit [list $flops $end $inverted]
}

# a partition's scan inputs that feed a block's chains belong to the block, not to this level
set counted {}
dict for {bit chain} $chains {
  lassign $chain flops end inverted
  set clocks {}
  foreach flop $flops {
    dict set clocks [clock_port $flop] 1
  }
  set clocks [dict keys $clocks]
  set length [llength $flops]
  set last [lindex $flops end]
  set text "chain scan_in\[$bit\] to $end: $length flops on {$clocks}, [expr {$inverted ? {inverting} : {not inverting}}]"
  set bad 0
  if {$end eq ""} {
    fail "$text, reaches no scan output"
    incr bad
  }
  if {[llength $clocks] != 1} {
    fail "$text, more than one clock domain"
    incr bad
  }
  if {$length > $max_chain} {
    fail "$text, longer than $max_chain"
    incr bad
  }
  foreach flop $flops {
    set sync [synchronizer_of $flop]
    if {$sync ne ""} {
      fail "$text, holds synchronizer flop [$flop getName]"
      incr bad
    }
  }
  set last_sync [synchronizer_of $last]
  if {$last_sync ne "" && [lindex $last_sync 1] eq "pma_sync" && [string match *stage1_q* [$last getName]]} {
    fail "$text, ends on a synchronizer's first stage"
    incr bad
  }
  if {$bad == 0} {
    pass $text
  }
  incr chain_errors $bad
  dict incr counted [lindex $clocks 0]
}
foreach {clock count} $domains {
  set found [expr {[dict exists $counted $clock] ? [dict get $counted $clock] : 0}]
  if {$found == $count} {
    pass "$count chains on $clock, as planned"
  } else {
    fail "$found chains on $clock, the plan has $count"
  }
}

# every register is on a chain, except synchronizers and registers with an asynchronous clear
set missed 0
set kept 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  if {[dict exists $on_chain [$inst getName]]} continue
  if {[synchronizer_of $inst] ne "" || [$inst findITerm SI] eq "NULL"} {
    incr kept
    if {[$inst findITerm SI] eq "NULL" && [synchronizer_of $inst] eq "" && ![regexp {^DFFASR} [[$inst getMaster] getName]]} {
      fail "register [$inst getName] ([[$inst getMaster] getName]) has no scan twin and is not a synchronizer"
      incr missed
    }
    continue
  }
  fail "scan flop [$inst getName] is on no chain"
  incr missed
}
if {$missed == 0} {
  pass "every register on a chain but $kept synchronizer or asynchronously cleared flops"
}

} message]} {
  puts $::errorInfo
  cannot_run $message
}

# SUMMARY
puts "check_floorplan $level: $checks checks, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
