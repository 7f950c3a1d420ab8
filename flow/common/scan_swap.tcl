source $::env(PMA_FLOW)/common/scan_util.tcl

# SCAN FLOP SWAP
# scan_replace crashes on this platform, so each DFFHQN becomes the SDFH of the same drive and
# threshold by hand. SE goes to scan_en now, and SI is stitched after global placement.
# Synchronizer flops and flops with an asynchronous clear (no scan twin) are kept.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set prefixes [pma_synchronizer_prefixes]

# The timer keeps stale references to destroyed flops in the exceptions that name them, and
# crashes on the next exception it adds. So the exceptions that end on a clock are written out,
# removed while their flops still exist, and given again once the new flops do.
set exceptions_file $::env(OBJECTS_DIR)/scan_swap_exceptions.sdc
write_sdc $exceptions_file
foreach clock [all_clocks] {
  unset_path_exceptions -to $clock
}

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

# EXCEPTIONS AGAIN
set source [open $exceptions_file]
set command ""
set restored 0
while {[gets $source line] >= 0} {
  append command $line
  if {[string index $command end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\M.*-to \[get_clocks} $command]} {
    eval $command
    incr restored
  }
  set command ""
}
close $source
utl::info FLW 941 "scan swap: $restored exceptions to clocks given again"

set others 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![pma_is_scan_flop $inst]} {
    incr others
  }
}
utl::info FLW 940 "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept, $others sequential cells without scan in all"
