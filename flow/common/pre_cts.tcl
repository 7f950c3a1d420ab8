# MACRO CLOCK PINS OFF THE TREE
# The tree builder puts macros on a tree of their own, clocked well before the registers, which
# costs hold buffers on every macro input. The pins are taken off here and hung on the register
# tree by post_cts.tcl. The hardened partitions at the top stay on the tree, which balances
# their clock pins against the insertion delay that their timing views carry.
set ::pma_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::pma_macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "[llength $::pma_macro_clocks] macro clock pins taken off before the tree"

# SCAN OUTPUT BUFFERS
# The chains are stitched after the ports were buffered, so each scan_out port hangs straight on
# the last flop's output, which also feeds logic. A buffer of the kind on the other outputs goes
# between.
set port_buffer ""
set scan_outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  if {[string match {scan_out\[*\]} [$bterm getName]] && [[$driver getMaster] isSequential]} {
    lappend scan_outputs [$bterm getName]
  } elseif {$port_buffer eq "" && [string match BUF* [[$driver getMaster] getName]]} {
    set port_buffer [[$driver getMaster] getName]
  }
}
foreach name $scan_outputs {
  insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] \
    -buffer_name output_[regsub -all {\W} $name _]
}
utl::info FLW 965 "[llength $scan_outputs] scan outputs buffered with $port_buffer"
