set failures 0

proc cannot_run {message} {
  puts "ERROR $::check cannot run: $message"
  exit 2
}

proc pass {text} {
  puts "PASS $text"
}

proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc finish {} {
  puts "END $::check $::level: $::failures failed"
  exit [expr {$::failures > 0 ? 1 : 0}]
}

if {![info exists ::env(LAYOUT_LEVEL)] || $::env(LAYOUT_LEVEL) eq ""} {
  cannot_run "LAYOUT_LEVEL is not set"
}
set level $::env(LAYOUT_LEVEL)
if {[catch {
  if {[info exists ::env(LAYOUT_DB)] && $::env(LAYOUT_DB) ne ""} {
    if {![file readable $::env(LAYOUT_DB)]} {
      error "no database $::env(LAYOUT_DB)"
    }
    read_db $::env(LAYOUT_DB)
  } elseif {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
    foreach lef $::env(LAYOUT_LEFS) {
      read_lef $lef
    }
    read_def $::env(LAYOUT_DEF)
  } else {
    error "neither LAYOUT_DB nor LAYOUT_DEF is set"
  }
} message]} {
  cannot_run $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "no block in the layout"
}
if {[$block getName] ne $level} {
  cannot_run "the layout holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# cells that carry no logic: fillers, decaps, taps and end caps
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT} || [$master isFiller]}]
}
