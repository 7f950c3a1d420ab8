proc cannot_run {message} {
  puts "ERROR $::check cannot run: $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    cannot_run "$name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    cannot_run "missing or empty file $path"
  }
  return $path
}

set top [setting FLAT_TOP]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc_file [need_file [setting FLAT_SDC]]
set libraries [setting FLAT_LIBS]
set netlists [setting FLAT_NETLISTS]
set parasitics [setting FLAT_PARASITICS]
if {[llength $parasitics] % 2 != 0} {
  cannot_run "FLAT_PARASITICS needs pairs of instance path and SPEF, with - for the top"
}
set started [clock seconds]

# LIBRARIES AND NETLISTS
foreach library $libraries {
  read_liberty [need_file $library]
}
foreach netlist $netlists {
  read_verilog [need_file $netlist]
}
if {![link_design $top]} {
  cannot_run "$top does not link"
}

# PARASITICS
# One SPEF per copy of a partition, under that copy's instance path.
set copies 0
foreach {path spef} $parasitics {
  need_file $spef
  if {$path eq "-"} {
    read_spef $spef
  } else {
    if {[get_cells -quiet $path] eq ""} {
      cannot_run "no instance $path for $spef"
    }
    read_spef -path $path $spef
    incr copies
  }
}

# CONSTRAINTS
# The SDC places its port budgets at the mean clock arrival, which needs the tree marked as built.
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc_file]} message]} {
  cannot_run "$sdc_file: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Loads set after an arrival was asked for reach the timer only with the parasitics read again.
foreach {path spef} $parasitics {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# ANNOTATION
# Every driven net with a load must carry parasitics: a missing or misplaced SPEF leaves nets bare.
# Drivers without a load (dummy clock loads, unused inputs) have no net in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  cannot_run "unparsed annotation report: [lindex [split [string trim $annotation] \n] 0]"
}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ } $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {$loads eq "" && [get_ports -quiet -of_objects $net -filter "direction==output"] eq ""} continue
  }
  lappend bare $name
}
if {$bare ne ""} {
  cannot_run "[llength $bare] driven nets without parasitics, such as [lrange $bare 0 4]"
}
puts "INFO $::check $top $mode $corner: [llength $netlists] netlists, [expr {$copies + 1}] SPEF, every loaded net annotated, read in [expr {[clock seconds] - $started}] s"
