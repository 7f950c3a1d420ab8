# Chain 2 loses its 99th flop: the 100th takes its scan input from the 98th.
set block [ord::get_db_block]

# first scan input behind a net, through repair buffers
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set successor [scan_successor [[$inst findITerm Y] getNet]]
      if {$successor ne ""} {
        return $successor
      }
    }
  }
  return ""
}

set net [[$block findBTerm {scan_in[2]}] getNet]
set order {}
while {[llength $order] < 100} {
  set flop [scan_successor $net]
  if {$flop eq ""} {
    error "chain 2 ends after [llength $order] flops"
  }
  lappend order $flop
  set net [[$flop findITerm QN] getNet]
}

set scan_input [[lindex $order 99] findITerm SI]
$scan_input disconnect
$scan_input connect [[[lindex $order 97] findITerm QN] getNet]
puts "skip_flop: [[lindex $order 98] getName] taken out of chain 2"
