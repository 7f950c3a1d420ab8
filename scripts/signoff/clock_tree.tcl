set ::check clock_tree
source [file join [file dirname [info script]] flat_session.tcl]

set copies {}
foreach {path spef} $parasitics {
  if {$path ne "-"} {
    lappend copies $path
  }
}

proc level_of {name} {
  foreach copy $::copies {
    if {[string first "$copy/" $name] == 0} {
      return $copy
    }
  }
  return $::top
}

# midway between the early and late arrival at the clock pin
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

proc ps {value} {
  return [format %.1f $value]
}

set failures 0

# REGISTERS BY LEVEL AND CLOCK
# Every register here is rising-edge; a falling-edge one would need its own arrival.
set arrivals {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^DFFL} $cell]} {
    cannot_run "falling-edge register $name ($cell)"
  }
  set clocks [get_property $pin clocks]
  set time [insertion $pin]
  if {$clocks eq "" || $time eq ""} {
    lappend unclocked $name
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals [list [level_of $name] [get_name $clock]] $time
  }
}
if {[dict size $arrivals] == 0} {
  cannot_run "no register has a clock arrival"
}
if {$unclocked eq ""} {
  puts "PASS $top $corner: every register reached by a propagated clock"
} else {
  set registers [expr {[llength $unclocked] + [tcl::mathop::+ {*}[lmap times [dict values $arrivals] {llength $times}]]}]
  puts "FAIL $top $corner: no clock reaches [llength $unclocked] of $registers registers, such as [join [lrange $unclocked 0 2] {, }]"
  incr failures
}

# MACRO CLOCK PINS
set macros {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name=~fakeram*"] {
  set pin [get_pins -quiet [get_full_name $cell]/clk]
  if {$pin eq ""} continue
  set time [insertion $pin]
  if {$time eq ""} {
    puts "FAIL $top $corner: macro [get_full_name $cell] reached by no clock"
    incr failures
    continue
  }
  dict lappend macros [level_of [get_full_name $cell]] $time
}

# EACH LEVEL
# The clock tree section of the specification sets no limit on skew or insertion delay, so these
# are figures only.
foreach level [list $top {*}$copies] {
  set master [expr {$level eq $top ? $top : [get_property [get_cells $level] ref_name]}]
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key owner clock
    if {$owner ne $level} continue
    set times [dict get $arrivals $key]
    lassign [spread $times] low high mean
    puts "INFO $level ($master) $corner $clock: [llength $times] registers, insertion [ps $low] to [ps $high] ps, mean [ps $mean] ps, skew [ps [expr {$high - $low}]] ps"
  }
  if {[dict exists $macros $level]} {
    lassign [spread [dict get $macros $level]] low high mean
    puts "INFO $level ($master) $corner: [llength [dict get $macros $level]] macro clock pins at [ps $low] to [ps $high] ps"
  }
}

# ACROSS THE BOUNDARIES
# The arrival at a partition clock pin is taken at the first cells behind it, inside the partition,
# so that both sides of the pin's wire are counted.
foreach copy $copies {
  set master [get_property [get_cells $copy] ref_name]
  set found 0
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    foreach source [get_property $clock sources] {
      set boundary [get_pins -quiet $copy/[get_full_name $source]]
      if {$boundary eq ""} continue
      set clock_name [get_name $clock]
      set firsts {}
      set iterator [$boundary connected_pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_leaf] || ![$pin is_load] || [string first "$copy/" [get_full_name $pin]] != 0} continue
        set time [insertion $pin]
        if {$time ne ""} {
          lappend firsts $time
        }
      }
      $iterator finish
      if {$firsts eq ""} {
        puts "FAIL $copy ($master) $corner: the clock $clock_name does not reach the first cells behind $copy/[get_full_name $source]"
        incr failures
        continue
      }
      incr found
      set pin_time [tcl::mathfunc::min {*}$firsts]
      if {![dict exists $arrivals [list $copy $clock_name]]} continue
      lassign [spread [dict get $arrivals [list $copy $clock_name]]] low high mean
      set line "INFO $copy ($master) $corner $clock_name: pin [ps $pin_time] ps, internal insertion [ps [expr {$low - $pin_time}]] to [ps [expr {$high - $pin_time}]] ps, registers [ps $low] to [ps $high] ps"
      if {[dict exists $arrivals [list $top $clock_name]]} {
        lassign [spread [dict get $arrivals [list $top $clock_name]]] top_low top_high top_mean
        append line ", mean [format %+.1f [expr {$mean - $top_mean}]] ps against the top's registers"
      }
      puts $line
    }
  }
  if {$found == 0} {
    cannot_run "no clock source port of $top has a pin on $copy"
  }
}

# WHOLE HIERARCHY
foreach clock [all_clocks] {
  set times {}
  dict for {key values} $arrivals {
    if {[lindex $key 1] eq [get_name $clock]} {
      lappend times {*}$values
    }
  }
  if {$times eq ""} continue
  lassign [spread $times] low high mean
  puts "INFO $top $corner [get_name $clock] across all levels: [llength $times] registers, insertion [ps $low] to [ps $high] ps, skew [ps [expr {$high - $low}]] ps (no limit in the specification)"
}

puts "END clock_tree $top $corner: $failures failed, [expr {[clock seconds] - $started}] s"
exit [expr {$failures > 0 ? 1 : 0}]
