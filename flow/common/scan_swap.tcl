source $::env(PMA_FLOW)/common/scan_util.tcl

# SCAN FLOP SWAP
# scan_replace crashes on this platform, so each DFFHQN becomes the SDFH of the same drive and
# threshold by hand. SE goes to scan_en now, and SI is stitched after global placement.
# Synchronizer flops and flops with an asynchronous clear (no scan twin) are kept.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set prefixes [pma_synchronizer_prefixes]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  if {[pma_is_synchronizer $inst $prefixes]} {
    lappend kept [$inst getName]
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set others 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![pma_is_scan_flop $inst]} {
    incr others
  }
}
utl::info FLW 940 "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept, $others sequential cells without scan in all"
