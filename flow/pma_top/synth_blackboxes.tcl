# The partitions are black boxes here. Their parameters would reach the netlist as overrides on
# the instances, which the timer's Verilog reader rejects, so they are dropped.
foreach module {pma_slice pma_fit} {
  set dump [tee -q -s result.string dump t:$module]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}
