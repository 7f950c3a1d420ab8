source $::env(PMA_FLOW)/common/pre_cts.tcl

# PARTITION CLOCK PINS OFF THE TREE
# The hardened partitions' clock pins come off the tree too, and post_cts.tcl feeds them from the
# clock port by a net of their own, so that the registers inside them arrive with the top's.
set ::pma_partition_clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $clock_ports} continue
    lappend ::pma_partition_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 971 "[llength $::pma_partition_clocks] partition clock pins taken off before the tree"
