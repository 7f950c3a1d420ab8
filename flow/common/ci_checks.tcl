# Checks on the globally placed database that CI holds the main partition to: constraints
# (read afresh from the committed SDC, so that unmatched names are reported), macro placement and
# supply connections. Run by `make run` in the flow's environment; flow/common/ci_checks.sh
# judges the log, since the flow's run target hides the exit code.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set failures 0
proc fail {what} {
  global failures
  incr failures
  puts "CI FAIL $what"
}

# CONSTRAINTS
puts "CI READ_SDC $::env(PMA_COMMITTED_SDC)"
read_sdc $::env(PMA_COMMITTED_SDC)
puts "CI READ_SDC_END"
check_setup -verbose

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name is outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[$other getName] <= $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "CI macros checked: [llength $macros]"

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and each grid is whole.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    fail "power grid of [$net getName]: $message"
  }
}

puts "CI CHECKS DONE failures $failures"
