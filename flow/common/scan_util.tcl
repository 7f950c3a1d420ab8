# Hierarchical paths of the synchronizer wrappers. The elaborated design (before flattening)
# names each instance's module after its path, for example
# pma_sync$pma_top.u_front.u_rx_fifo.u_ack_sync; the flattened flops then start with that path.
proc pma_synchronizer_prefixes {} {
  set prefixes {}
  set rtlil [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]
  while {[gets $rtlil line] >= 0} {
    if {[regexp {^module \\(pma_sync|pma_reset_sync)\$[^.]+\.(\S+)$} $line -> module path]} {
      lappend prefixes "$path."
    }
  }
  close $rtlil
  return $prefixes
}

proc pma_is_synchronizer {inst prefixes} {
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

proc pma_is_scan_flop {inst} {
  return [regexp {^SDFHx\d+_ASAP7_75t_} [[$inst getMaster] getName]]
}

# The clock port that reaches a register's clock pin through buffers, inverters and clock gates.
proc pma_clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
