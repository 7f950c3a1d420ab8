# ECO ON THE ROUTED DATABASE
# Sourced by the route stage right after the detailed router, in the same session: the last hold,
# slew and setup misses are repaired with parasitics extracted from the routed wires at both
# corners, the new cells are legalized, the changed nets are routed again by the global router
# incrementally, and the detailed router, which still holds every other wire, routes only those.
# A detailed router started afresh on a loaded database routes every net again, so the ECO cannot
# be a session of its own. The database before the ECO is kept as 5_2_route_pre_eco.odb, and the
# log has a line "ECO before" and one after each round with setup, hold and cell count.
# It repairs to the flow's margins (ps) and avoids the flow's cells not to use, which flow/flow.mk
# passes as PMA_ECO_HOLD_MARGIN, PMA_ECO_SETUP_MARGIN, PMA_ECO_SLEW_MARGIN and PMA_ECO_DONT_USE.
foreach name {PMA_ECO_HOLD_MARGIN PMA_ECO_SETUP_MARGIN PMA_ECO_SLEW_MARGIN PMA_ECO_DONT_USE} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 982 "$name is not set for the ECO"
  }
}
set pma_eco_hold_margin $::env(PMA_ECO_HOLD_MARGIN)
set pma_eco_setup_margin $::env(PMA_ECO_SETUP_MARGIN)
set pma_eco_slew_margin $::env(PMA_ECO_SLEW_MARGIN)
set pma_eco_database $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
write_db $pma_eco_database

# Extraction drops the router's patches from the database that it runs on, so the routed wires
# are extracted from the written database by a second openroad process, and this session reads
# only the SPEF, once into each corner.
proc pma_eco_extract {database label} {
  set spef $::env(OBJECTS_DIR)/eco_$label.spef
  set script $::env(OBJECTS_DIR)/eco_extract.tcl
  set log $::env(LOG_DIR)/5_2_route_eco_extract_$label.log
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  file delete $spef
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) \
      -exit $script >& $log} message]} {
    utl::error FLW 983 "extraction for the ECO failed, see $log: $message"
  }
  if {![file exists $spef]} {
    utl::error FLW 984 "extraction for the ECO wrote no $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc pma_eco_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr cells
  }
  return $cells
}

# Setup at the slow corner and hold at the fast one, as the stages' timing reports judge them.
proc pma_eco_report {label} {
  set hold_paths [llength [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  set setup_paths [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts [format "ECO %s setup %.1f tns %.1f failing %d hold %.1f tns %.1f failing %d hold_slow %.1f cells %d" \
    $label [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] $setup_paths \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] $hold_paths \
    [worst_slack -corner slow -min] [pma_eco_cells]]
}

proc pma_eco_route {} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -output_maze $::env(OBJECTS_DIR)/eco_maze.log -verbose 1 {*}$route_args
}

proc pma_route_eco {database hold_margin setup_margin slew_margin} {
  set_dont_use $::env(PMA_ECO_DONT_USE)
  pma_eco_extract $database before
  pma_eco_report before
  puts "ECO slew and capacitance violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
  if {![grt::have_routes]} {
    utl::error FLW 980 "the routed database has no global routes for an incremental route"
  }

  # FIRST ROUND
  global_route -start_incremental
  # A level that keeps its port registers near the clock's mean (PMA_ECO_PORT_TCL) checks them
  # again on the extraction, since the tree's long wires read slower routed than estimated.
  if {[env_var_exists_and_non_empty PMA_ECO_PORT_TCL]} {
    source $::env(PMA_ECO_PORT_TCL)
    pma_port_registers_eco "ECO before" 30e-12 1
  }
  # Slew and capacitance first, by buffers on the long wires, with a margin because sign-off's
  # slow extraction reads up to 15% more slew on long nets than the flow's (third full pass).
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  # Setup by sizing, threshold and pin swaps only, which keep every net's wires. In a trial on the
  # fit engine this took its setup from -11.3 to -8.5 ps after extraction; the repair's own
  # estimates, which time a changed net from the global route, read -28.1 ps.
  if {[worst_slack -corner slow -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,vt_swap" -skip_last_gasp
  }
  if {[worst_slack -corner fast -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  pma_eco_route
  set round_database $::env(OBJECTS_DIR)/eco_round.odb
  write_db $round_database
  pma_eco_extract $round_database first
  pma_eco_report first
  if {[env_var_exists_and_non_empty PMA_ECO_PORT_TCL]} {
    pma_port_registers_eco "ECO first" 30e-12 0
  }

  # SECOND ROUND
  # The repair times the nets of its new buffers with no wire (EST-0027), so hold can still miss
  # once they are routed (-2.6 ps after 380 buffers in the third full pass). Hold is repaired
  # again on the new extraction. A larger margin in the first round is no cure: at 25 ps the top
  # had 11,954 endpoints under it and the repair ran out of buffers. A slew that the first round
  # leaves over is repaired again too: in the tenth full pass of the top one pin read 322 ps
  # against 320 ps after the round, and the stage ended with it.
  set slew_left [sta::max_slew_violation_count]
  set cap_left [sta::max_capacitance_violation_count]
  puts "ECO first slew and capacitance violations $slew_left $cap_left"
  if {[worst_slack -corner fast -min] >= 0 && $slew_left == 0 && $cap_left == 0} {
    return
  }
  global_route -start_incremental
  if {$slew_left > 0 || $cap_left > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  }
  if {[worst_slack -corner fast -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt
  pma_eco_route
  write_db $round_database
  pma_eco_extract $round_database second
  pma_eco_report second
  puts "ECO second slew and capacitance violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
}

pma_route_eco $pma_eco_database $pma_eco_hold_margin $pma_eco_setup_margin $pma_eco_slew_margin
puts "ECO DONE"
