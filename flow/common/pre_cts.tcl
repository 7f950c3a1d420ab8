# MACRO CLOCK PINS OFF THE TREE
# The tree builder puts macros on a tree of their own, clocked well before the registers, which
# costs hold buffers on every macro input. The pins are taken off here and hung on the register
# tree by post_cts.tcl.
set ::pma_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::pma_macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "[llength $::pma_macro_clocks] macro clock pins taken off before the tree"
