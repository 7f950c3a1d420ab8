# PHYSICAL FLOW
# Each level runs OpenROAD-flow-scripts from $(FLOW_HOME) with flow/<level>/config.mk and keeps
# its results, logs and reports in build/<level>/. A stage is redone when the hash of its inputs
# (files, settings and the stamp of the stage before it) differs from the stamp of its last run.

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
# The top routes on twelve threads, since it runs alone. Results repeat only at a fixed count, so
# each level keeps its own.
FLOW_THREADS_pma_top ?= 12
FLOW_BUILD := $(CURDIR)/build
FLOW_LEVELS := pma_slice pma_fit pma_top
FLOW_B0_PERIOD := 941
# Levels whose route stage ends with the ECO of flow/common/route_eco.tcl, run by the detailed
# router's session as its POST_DETAIL_ROUTE_TCL. The route stage clears the settings of other
# stages from its environment, so the margins and the cells not to use reach it under names of
# their own.
FLOW_ECO_LEVELS := pma_top pma_slice pma_fit
# Levels that load SLVT (their config.mk) for the repairs after synthesis. Synthesis itself maps
# to LVT and RVT only, so that SLVT goes only where a repair finds a failing path.
FLOW_SLVT_LEVELS := pma_slice pma_fit pma_top
# Levels that keep their port registers near the clock's mean after the tree and again in the
# route ECO (flow/common/port_registers.tcl). The top runs the step in its own tree script.
FLOW_PORT_LEVELS := pma_top pma_slice
# Levels whose input port registers stand next to their ports (flow/common/port_places.tcl, after
# global placement and ahead of the scan stitching).
FLOW_PORT_PLACE_LEVELS := pma_slice

# The platform's config.mk overwrites DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 has no scan twin: synthesis must map every flop to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# SOURCES PER LEVEL
# A trial may replace them with <level>_VERILOG and <level>_SDC on the command line.
flow_rtl_pma_slice = $(wildcard rtl/pkg/*.sv rtl/common/*.sv rtl/slice/*.sv)
flow_rtl_pma_fit = $(wildcard rtl/pkg/*.sv rtl/common/*.sv rtl/fit/*.sv)
flow_rtl_pma_top = $(wildcard rtl/pkg/*.sv rtl/common/*.sv rtl/top/*.sv rtl/slice/*.sv rtl/fit/*.sv)
flow_rtl = $(if $($(1)_VERILOG),$($(1)_VERILOG),$(flow_rtl_$(1)))
flow_sdc = $(if $($(1)_SDC),$($(1)_SDC),constraints/$(1)_func.sdc)

flow_args = DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  RESULTS_DIR=$(FLOW_BUILD)/$(1)/results LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(if $($(1)_VERILOG),VERILOG_FILES="$(abspath $($(1)_VERILOG))") \
  $(if $($(1)_SDC),PMA_COMMITTED_SDC="$(abspath $($(1)_SDC))") $($(1)_FLOW_ARGS)
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(call flow_args,$(1)) \
  NUM_CORES=$(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS))
# $(1) level: synthesis leaves SLVT out where the level loads it
orfs_synth = $(call orfs,$(1)) $(if $(filter $(1),$(FLOW_SLVT_LEVELS)),DONT_USE_CELLS="$(FLOW_DONT_USE) *_ASAP7_75t_SL")
orfs_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/$(2).tcl RUN_LOG_NAME_STEM=$(2)

# STAGE INPUTS
flow_files_common = flow/common/common.mk flow/common/stage.sh flow/$(1)/config.mk
flow_files_synth = $(call flow_rtl,$(1)) $(call flow_sdc,$(1)) $(wildcard flow/$(1)/synth_*.tcl) \
  $(wildcard flow/$(1)/flow_margin.sdc)
flow_files_floorplan = flow/$(1)/floorplan.mk $(wildcard flow/$(1)/*.tcl) flow/common/pin_util.tcl \
  flow/common/scan_util.tcl flow/common/scan_swap.tcl flow/common/tapcell.tcl flow/common/rc.tcl
flow_files_global_place = flow/common/scan_util.tcl flow/common/scan_stitch.tcl flow/common/rc.tcl \
  $(if $(filter $(1),$(FLOW_PORT_PLACE_LEVELS)),flow/common/port_places.tcl)
flow_files_place = flow/common/place_repair.tcl flow/common/timing_report.tcl
flow_files_cts = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/rc.tcl flow/common/timing_report.tcl \
  $(if $(filter $(1),$(FLOW_PORT_LEVELS)),flow/common/port_registers.tcl)
flow_files_route = flow/common/rc.tcl flow/common/timing_report.tcl \
  $(if $(filter $(1),$(FLOW_ECO_LEVELS)),flow/common/route_eco.tcl) \
  $(if $(filter $(1),$(FLOW_PORT_LEVELS)),flow/common/port_registers.tcl)
flow_files_final = flow/common/timing_report.tcl
flow_files_abstract = flow/common/abstract.tcl

# $(1) level, $(2) stem: setup and hold at the A0 and B0 periods, each in a session of its own
flow_report = $(call orfs_run,$(1),timing_report) RUN_LOG_NAME_STEM=timing_$(2)_a0 \
    PMA_REPORT_SOURCE=$(2) PMA_REPORT_LABEL=a0 > /dev/null && \
  $(call orfs_run,$(1),timing_report) RUN_LOG_NAME_STEM=timing_$(2)_b0 \
    PMA_REPORT_SOURCE=$(2) PMA_REPORT_LABEL=b0 PMA_REPORT_PERIOD=$(FLOW_B0_PERIOD) > /dev/null && \
  grep -h "^\(CELLS\|TIMING\) [ab]0" $(FLOW_BUILD)/$(1)/logs/timing_$(2)_a0.log $(FLOW_BUILD)/$(1)/logs/timing_$(2)_b0.log && \
  test $$(cat $(FLOW_BUILD)/$(1)/logs/timing_$(2)_[ab]0.log | grep -c "^TIMING DONE") -eq 2

# $(1) level, $(2) stage, $(3) targets before it, $(4) their stamps, $(5) result that must exist
define flow_stage
.PHONY: $(1)-$(2) flow-run-$(1)-$(2)
$(1)-$(2): $(3)
	@if flow/common/stage.sh check $(FLOW_BUILD)/$(1)/stamps/$(2) $(FLOW_BUILD)/$(1)/results/$(5) \
	    "$(4)" '$$(call flow_args,$(1))' \
	    $$(call flow_files_common,$(1)) $$(call flow_files_$(subst -,_,$(2)),$(1)); then \
	  echo "$(1) $(2): up to date"; \
	else \
	  echo "$(1) $(2): running"; \
	  $$(MAKE) --no-print-directory flow-run-$(1)-$(2) && flow/common/stage.sh commit $(FLOW_BUILD)/$(1)/stamps/$(2); \
	fi
endef

flow_stamp = $(FLOW_BUILD)/$(1)/stamps/$(2)

# $(1) level, $(2) database stem
flow_check_floorplan = $(call orfs,$(1)) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MACRO_ROWS_HALO_X \
	  print-MACRO_ROWS_HALO_Y print-PMA_SCAN_DOMAINS | sed 's/^\([A-Z_0-9]*\): \(.*\)/export \1="\2"/' \
	  > $(FLOW_BUILD)/$(1)/objects/settings.sh && . $(FLOW_BUILD)/$(1)/objects/settings.sh && \
	  CHECK_LEVEL=$(1) CHECK_DB=$(FLOW_BUILD)/$(1)/results/$(2).odb \
	  CHECK_RTLIL=$(FLOW_BUILD)/$(1)/results/1_1_yosys_canonicalize.rtlil \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# $(1) level, $(2) levels whose views it reads
define flow_level
$(call flow_stage,$(1),synth,$(2:%=%-abstract),$(foreach view,$(2),$(call flow_stamp,$(view),abstract)),1_synth.odb)
$(call flow_stage,$(1),floorplan,$(1)-synth,$(call flow_stamp,$(1),synth),2_floorplan.odb)
$(call flow_stage,$(1),global-place,$(1)-floorplan,$(call flow_stamp,$(1),floorplan),3_3_place_gp.odb)
$(call flow_stage,$(1),place,$(1)-global-place,$(call flow_stamp,$(1),global-place),3_place.odb)
$(call flow_stage,$(1),cts,$(1)-place,$(call flow_stamp,$(1),place),4_cts.odb)
$(call flow_stage,$(1),route,$(1)-cts,$(call flow_stamp,$(1),cts),5_route.odb)
$(call flow_stage,$(1),final,$(1)-route,$(call flow_stamp,$(1),route),6_final.gds)
$(call flow_stage,$(1),abstract,$(1)-final,$(call flow_stamp,$(1),final),$(1)_fast.lib)

flow-run-$(1)-synth:
	$$(call orfs,$(1)) clean_synth
	@mkdir -p $(FLOW_BUILD)/$(1)/objects
	{ echo "# Written by flow/flow.mk from $(call flow_sdc,$(1)), scan_en and test_mode left free"; \
	  sed -E '/^\s*set_case_analysis\s.*\b(scan_en|test_mode)\b/d' $(call flow_sdc,$(1)) \
	  $(wildcard flow/$(1)/flow_margin.sdc); } > $(FLOW_BUILD)/$(1)/objects/$(1)_flow.sdc
	$$(call orfs_synth,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	$$(call orfs,$(1)) do-synth-report > /dev/null

flow-run-$(1)-floorplan:
	$$(call orfs,$(1)) clean_floorplan
	$$(call orfs,$(1)) do-floorplan

flow-run-$(1)-global-place:
	$$(call orfs,$(1)) clean_place
	$$(call orfs,$(1)) $(if $(filter $(1),$(FLOW_PORT_PLACE_LEVELS)),POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/common/port_places.tcl) \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

flow-run-$(1)-place:
	$$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@$$(call flow_report,$(1),3_place)

flow-run-$(1)-cts:
	$$(call orfs,$(1)) clean_cts
	$$(call orfs,$(1)) $(if $(filter $(1),$(FLOW_PORT_LEVELS)),PMA_PORT_REGISTERS=1) do-4_1_cts do-4_cts
	@$$(call flow_report,$(1),4_cts)

# Global route stops the stage when any layer overflows, before detailed route starts.
flow-run-$(1)-route:
	$$(call orfs,$(1)) clean_route
	$$(call orfs,$(1)) do-5_1_grt
	@awk '/Final congestion report/ { total = "" } /^Total .*\// { total = $$$$NF } \
	  END { print "ROUTE overflow " (total == "" ? "unknown" : total); exit total != "0" }' \
	  $(FLOW_BUILD)/$(1)/logs/5_1_grt.log
	@$$(call flow_report,$(1),5_1_grt)
	$$(call orfs,$(1)) $(if $(filter $(1),$(FLOW_ECO_LEVELS)),POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/common/route_eco.tcl \
	  PMA_ECO_HOLD_MARGIN='$$$$(HOLD_SLACK_MARGIN)' PMA_ECO_SETUP_MARGIN='$$$$(SETUP_SLACK_MARGIN)' PMA_ECO_SLEW_MARGIN=20 \
	  PMA_ECO_DONT_USE="$(FLOW_DONT_USE)" PMA_ECO_PORT_TCL=$(if $(filter $(1),$(FLOW_PORT_LEVELS)),$(CURDIR)/flow/common/port_registers.tcl)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -h "Number of violations" $(FLOW_BUILD)/$(1)/logs/5_2_route.log | tail -1 | sed 's/.*= *\([0-9]*\).*/ROUTE drc \1/'
	@$(if $(filter $(1),$(FLOW_ECO_LEVELS)),grep -h "^ECO " $(FLOW_BUILD)/$(1)/logs/5_2_route.log && \
	  grep -q "^ECO DONE" $(FLOW_BUILD)/$(1)/logs/5_2_route.log,true)

# Fill, the final database with its SPEF, the GDS, and the final timing with the SPEF on each corner.
flow-run-$(1)-final:
	$$(call orfs,$(1)) clean_finish
	$$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$$(call orfs,$(1)) do-gds
	@test -s $(FLOW_BUILD)/$(1)/results/6_final.spef -a -s $(FLOW_BUILD)/$(1)/results/6_final.gds
	@$$(call flow_report,$(1),6_final)

# Partition views for the top from the routed database and its SPEF, one corner per session.
flow-run-$(1)-abstract:
	$$(call orfs_run,$(1),abstract) CORNERS=slow PMA_ABSTRACT_CORNER=slow PMA_ABSTRACT_SOURCE=6_final > /dev/null
	$$(call orfs_run,$(1),abstract) CORNERS=typical PMA_ABSTRACT_CORNER=typical PMA_ABSTRACT_SOURCE=6_final > /dev/null
	$$(call orfs_run,$(1),abstract) CORNERS=fast PMA_ABSTRACT_CORNER=fast PMA_ABSTRACT_SOURCE=6_final > /dev/null
	@test -s $(FLOW_BUILD)/$(1)/results/$(1)_slow.lib -a -s $(FLOW_BUILD)/$(1)/results/$(1)_typical.lib \
	  -a -s $(FLOW_BUILD)/$(1)/results/$(1)_fast.lib -a -s $(FLOW_BUILD)/$(1)/results/$(1).lef

# The outline that the placed cell area asks for at the plan's utilization.
.PHONY: $(1)-outline
$(1)-outline: $(1)-place
	@$$(call orfs_run,$(1),outline) PMA_OUTLINE_SOURCE=3_place > /dev/null
	@grep -E "^(OUTLINE|export)" $(FLOW_BUILD)/$(1)/logs/outline.log

# Global route of the placed database for its congestion map and wire-based slack; changes nothing.
.PHONY: $(1)-congestion
$(1)-congestion: $(1)-place
	@$$(call orfs_run,$(1),congestion) > /dev/null
	@grep -A11 "Final congestion report" $(FLOW_BUILD)/$(1)/logs/congestion.log
	@grep -E "^(wns|tns) " $(FLOW_BUILD)/$(1)/logs/congestion.log

# Layout picture of the placed level for runs/.
.PHONY: $(1)-image
$(1)-image: $(1)-place
	@$$(call orfs_run,$(1),write_def) PMA_DEF_SOURCE=3_place > /dev/null
	@klayout -zz -r flow/common/layout_image.py -rd def=$(FLOW_BUILD)/$(1)/objects/3_place.def \
	  -rd lefs="$$$$($$(call orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | cut -d: -f2)" \
	  -rd png=runs/$(1)_place.png -rd width=800 2> /dev/null
	@echo "runs/$(1)_place.png"

# Layout picture of the routed level for runs/.
.PHONY: $(1)-final-image
$(1)-final-image: $(1)-final
	@klayout -zz -r flow/common/layout_image.py -rd def=$(FLOW_BUILD)/$(1)/results/6_final.def \
	  -rd lefs="$$$$($$(call orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | cut -d: -f2)" \
	  -rd png=runs/$(1)_final.png -rd width=800 2> /dev/null
	@echo "runs/$(1)_final.png"

# Constraints, macros and supplies of the globally placed database; always run.
.PHONY: $(1)-ci-checks
$(1)-ci-checks: $(1)-global-place
	@rm -f $(FLOW_BUILD)/$(1)/logs/ci_checks.log
	@$$(call orfs_run,$(1),ci_checks) > /dev/null
	@flow/common/ci_checks.sh $(FLOW_BUILD)/$(1)/logs/ci_checks.log

# The plan's floorplan and scan targets on the placed database, or in CI on the globally placed
# one (chains are stitched and cells spread by then, so the checks read the same).
.PHONY: $(1)-check-floorplan $(1)-check-floorplan-gp
$(1)-check-floorplan: $(1)-place
	@$$(call flow_check_floorplan,$(1),3_place)
$(1)-check-floorplan-gp: $(1)-global-place
	@$$(call flow_check_floorplan,$(1),3_3_place_gp)
endef

$(eval $(call flow_level,pma_slice,))
$(eval $(call flow_level,pma_fit,))
$(eval $(call flow_level,pma_top,pma_slice pma_fit))

.PHONY: synth floorplan place cts route final check-floorplan
synth: $(addsuffix -synth,$(FLOW_LEVELS))
floorplan: $(addsuffix -floorplan,$(FLOW_LEVELS))
place: $(addsuffix -place,$(FLOW_LEVELS))
cts: $(addsuffix -cts,$(FLOW_LEVELS))
route: $(addsuffix -route,$(FLOW_LEVELS))
final: $(addsuffix -final,$(FLOW_LEVELS))
check-floorplan: $(addsuffix -check-floorplan,$(FLOW_LEVELS))

# CI: the main partition through global placement, with its checks
.PHONY: ci-place
ci-place: pma_slice-ci-checks

# The floorplan check must fail on a known bad slice: one macro turned, one input on the wrong edge.
.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(FLOW_BUILD)/flow
	@case=tests/cases/floorplan_bad_slice; \
	platform=$(FLOW_HOME)/platforms/asap7/lef; \
	if CHECK_LEVEL=pma_slice CHECK_DEF=$$case/pma_slice.def \
	  CHECK_LEFS="$$platform/asap7_tech_1x_201209.lef $$platform/asap7sc7p5t_28_R_1x_220121a.lef $$platform/fakeram_256x128.lef" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MACRO_ROWS_HALO_X=1.0 MACRO_ROWS_HALO_Y=1.08 PMA_SCAN_DOMAINS="core_clk 4" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/flow/test_check_floorplan.log 2>&1; then \
	  echo "test-check-floorplan: the check passed a bad floorplan"; exit 1; \
	fi; \
	while read -r expected; do \
	  grep -q "^FAIL $$expected" $(FLOW_BUILD)/flow/test_check_floorplan.log || \
	    { echo "test-check-floorplan: no '$$expected' finding"; exit 1; }; \
	done < $$case/expected.txt; \
	echo "test-check-floorplan: the bad floorplan fails as expected"

# The CI checks must fail on constraints that name a missing port and leave outputs unconstrained.
.PHONY: test-ci-checks
test-ci-checks: pma_slice-global-place
	@mkdir -p $(FLOW_BUILD)/flow
	@$(call orfs_run,pma_slice,ci_checks) RUN_LOG_NAME_STEM=ci_checks_bad \
	  PMA_COMMITTED_SDC=$(CURDIR)/tests/cases/ci_checks_bad/pma_slice_func.sdc > /dev/null
	@if flow/common/ci_checks.sh $(FLOW_BUILD)/pma_slice/logs/ci_checks_bad.log > $(FLOW_BUILD)/flow/test_ci_checks.log; then \
	  echo "test-ci-checks: the checks passed bad constraints"; exit 1; fi
	@grep -q "not found" $(FLOW_BUILD)/flow/test_ci_checks.log && grep -q "unconstrained endpoint" $(FLOW_BUILD)/flow/test_ci_checks.log || \
	  { echo "test-ci-checks: a fault was not reported"; cat $(FLOW_BUILD)/flow/test_ci_checks.log; exit 1; }
	@echo "test-ci-checks: bad constraints fail as expected"

# CI: the top's netlist alone, with the partitions as black boxes, for sign-off's early checks.
# Unlike pma_top-synth it does not wait for the partitions' views, which only later stages read.
.PHONY: pma_top-netlist
pma_top-netlist:
	@mkdir -p $(FLOW_BUILD)/pma_top/objects
	{ echo "# Written by flow/flow.mk from $(call flow_sdc,pma_top), scan_en and test_mode left free"; \
	  sed -E '/^\s*set_case_analysis\s.*\b(scan_en|test_mode)\b/d' $(call flow_sdc,pma_top) \
	  $(wildcard flow/pma_top/flow_margin.sdc); } > $(FLOW_BUILD)/pma_top/objects/pma_top_flow.sdc
	$(call orfs_synth,pma_top) do-yosys-canonicalize do-yosys
	@test -s $(FLOW_BUILD)/pma_top/results/1_2_yosys.v

# SIGN-OFF
# Every level to GDS, then the sign-off command on each, partitions first, because the top's check
# of its levels reads their runs under build/signoff, and then the project's own checks. A failing
# level does not stop the others.
.PHONY: signoff
signoff: final
	@status=0; \
	for level in $(FLOW_LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory pma_top-ir-phases || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# Static IR of the top at the other phases of the chip's bump grid over the die.
PMA_BUMP_PHASES := x0y0 x25y0 x0y25 x25y25
.PHONY: pma_top-ir-phases
pma_top-ir-phases:
	@status=0; \
	default=$$(sed -n 's/^bumps = "\(.*\)"/\1/p' signoff/pma_top.toml); \
	test -n "$$default" || { echo "no default bump phase in signoff/pma_top.toml"; exit 1; }; \
	for phase in $(PMA_BUMP_PHASES); do \
	  test "$$phase" = "$$default" && continue; \
	  signoff run signoff/pma_top.toml -D bumps=$$phase --only power,ir \
	    --out build/signoff/pma_top_ir_$$phase || status=1; \
	done; \
	exit $$status
