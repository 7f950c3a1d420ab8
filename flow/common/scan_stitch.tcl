source $::env(PMA_FLOW)/common/scan_util.tcl

# SCAN CHAINS BY LOCATION
# Each clock domain gets its own chains on the scan ports that nothing drives yet, in port
# order: the domains of PMA_SCAN_DOMAINS take their chain counts in the order given. The flops
# of a domain are cut into bands of equal count from south to north, one band a chain, and each
# band runs from west to east in columns, up one column and down the next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {10 * $dbu}]

# free scan ports: inputs that drive nothing, outputs driven by a tie cell
set free_in {}
set free_out {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind bit]} continue
  set net [$bterm getNet]
  if {$kind eq "in"} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free_in [list $bit $bterm]
    }
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      lappend free_out [list $bit $bterm $driver]
    }
  }
}
set free_in [lsort -integer -index 0 $free_in]
set free_out [lsort -integer -index 0 $free_out]

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![pma_is_scan_flop $inst]} continue
  set clock [pma_clock_source $inst]
  if {$clock eq ""} {
    utl::error FLW 950 "no clock port found for [$inst getName]"
  }
  dict lappend flops $clock $inst
}

set chain_total 0
foreach {clock count} $::env(PMA_SCAN_DOMAINS) {
  incr chain_total $count
}
if {[llength $free_in] != $chain_total || [llength $free_out] != $chain_total} {
  utl::error FLW 951 "$chain_total chains planned, [llength $free_in] free scan inputs and [llength $free_out] free scan outputs found"
}
foreach clock [dict keys $flops] {
  if {$clock ni [dict keys $::env(PMA_SCAN_DOMAINS)]} {
    utl::error FLW 952 "scan flops on $clock, which has no chains planned"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain scan_in scan_out clock flops inverting"
set port 0
foreach {clock count} $::env(PMA_SCAN_DOMAINS) {
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set members [lsort -integer -index 1 $keyed]
  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $members $first $last]

    # columns west to east, alternately up and down
    set columns {}
    foreach member $band {
      dict lappend columns [expr {[lindex $member 0] / $column_width}] $member
    }
    set order {}
    set up 1
    foreach column [lsort -integer [dict keys $columns]] {
      set sorted [lsort -integer -index 1 [dict get $columns $column]]
      if {!$up} {
        set sorted [lreverse $sorted]
      }
      foreach member $sorted {
        lappend order [lindex $member 2]
      }
      set up [expr {!$up}]
    }

    # stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    lassign [lindex $free_in $port] in_bit in_bterm
    lassign [lindex $free_out $port] out_bit out_bterm tie
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$in_bit"]
      $in_bterm connect $in_net
    }
    [[lindex $order 0] findITerm SI] connect $in_net
    for {set index 1} {$index < [llength $order]} {incr index} {
      set previous [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
      [[lindex $order $index] findITerm SI] connect $previous
    }
    set out_net [$out_bterm getNet]
    if {$tie ne ""} {
      set tie_inst [$tie getInst]
      $tie disconnect
      if {[llength [$out_net getITerms]] == 0} {
        odb::dbInst_destroy $tie_inst
      }
    }
    $out_bterm disconnect
    $out_bterm connect [[[lindex $order end] findITerm QN] getNet]
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }

    set length [llength $order]
    puts $report "$port scan_in\[$in_bit\] scan_out\[$out_bit\] $clock $length [expr {$length % 2}]"
    utl::info FLW 953 "chain $port: scan_in\[$in_bit\] to scan_out\[$out_bit\], $clock, $length flops, [expr {$length % 2 ? {inverting} : {not inverting}}]"
    incr port
  }
}
close $report

# supply pins of the cells added since the grid was built
global_connect
