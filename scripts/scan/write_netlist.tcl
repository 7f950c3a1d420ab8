read_db $::env(SCAN_DB)

# An edit of the database in memory, for the bad-input test only
if {$::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps have no signal pin and no Liberty function.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_NETLIST)
