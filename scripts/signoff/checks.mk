# OWN SIGN-OFF CHECKS
# The targets that the sign-off command does not measure, judged on each level's final database.
# Logs go to build/signoff_checks. Nothing here runs a flow stage.
CHECKS_RESULTS ?= $(CURDIR)/build
CHECKS_SOURCE ?= 6_final
CHECKS_OUT ?= $(CURDIR)/build/signoff_checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 1800
CHECKS_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
export CHECKS_OUT CHECKS_THREADS CHECKS_TIMEOUT

checks_run = scripts/signoff/run.sh
checks_expect = scripts/signoff/expect.sh
checks_final = $(CHECKS_RESULTS)/$(1)/results/$(CHECKS_SOURCE)
checks_lef = $(CHECKS_FLOW_HOME)/platforms/asap7/lef
checks_lib = $(CHECKS_FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The platform's lists for every threshold voltage, so that a netlist with SLVT cells links too,
# and the memories. The partitions' timing views are never read: their netlists stand in.
checks_platform_libs = $$(MAKEFLAGS= make -s --no-print-directory -C $(CHECKS_FLOW_HOME) -f $(CHECKS_FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pma_fit/config.mk ASAP7_USE_VT="LVT RVT SLVT" print-$(1)_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //')
checks_macro_libs = $(addprefix $(checks_lib)/,fakeram_256x128.lib fakeram7_2048x39.lib fakeram7_256x256.lib)

# HIERARCHIES FOR FLAT TIMING
# A partition alone is a one-level case; pma_top reads both partitions' netlists and one SPEF per copy.
checks_netlists_pma_slice = $(call checks_final,pma_slice).v
checks_parasitics_pma_slice = - $(call checks_final,pma_slice).spef
checks_netlists_pma_fit = $(call checks_final,pma_fit).v
checks_parasitics_pma_fit = - $(call checks_final,pma_fit).spef
checks_netlists_pma_top = $(call checks_final,pma_slice).v $(call checks_final,pma_fit).v $(call checks_final,pma_top).v
checks_parasitics_pma_top = - $(call checks_final,pma_top).spef \
  $(foreach copy,u_slice0 u_slice1 u_slice2 u_slice3,$(copy) $(call checks_final,pma_slice).spef) \
  u_fit $(call checks_final,pma_fit).spef
checks_flat = FLAT_NETLISTS="$(checks_netlists_$(1))" FLAT_PARASITICS="$(checks_parasitics_$(1))" \
  FLAT_LIBS_slow="$(call checks_platform_libs,WC) $(checks_macro_libs)" \
  FLAT_LIBS_fast="$(call checks_platform_libs,BC) $(checks_macro_libs)"

CHECKS_FLAT_LEVELS := pma_slice pma_fit pma_top
.PHONY: $(CHECKS_FLAT_LEVELS:%=check-flat-timing-%) $(CHECKS_FLAT_LEVELS:%=check-clock-tree-%)
$(CHECKS_FLAT_LEVELS:%=check-flat-timing-%): check-flat-timing-%:
	@$(call checks_flat,$*) $(checks_run) flat flat_timing $* "func shift" "slow fast"

$(CHECKS_FLAT_LEVELS:%=check-clock-tree-%): check-clock-tree-%:
	@$(call checks_flat,$*) $(checks_run) flat clock_tree $* func "slow fast"

# LAYOUT CHECKS
.PHONY: check-utilization-pma_slice check-utilization-pma_fit check-channels check-reserved-m7 \
  check-slvt-pma_slice check-slvt-pma_fit check-slvt-pma_top
# The plan gives the starting utilization, so it is judged on the placed database, ahead of the
# tree and the hold buffers.
check-utilization-pma_slice check-utilization-pma_fit: check-utilization-%:
	@$(checks_run) layout utilization $* $(CHECKS_RESULTS)/$*/results/3_place.odb

check-slvt-pma_slice check-slvt-pma_fit check-slvt-pma_top: check-slvt-%:
	@$(checks_run) layout slvt $* $(call checks_final,$*).odb

check-channels:
	@$(checks_run) layout channels pma_top $(call checks_final,pma_top).odb

check-reserved-m7:
	@$(checks_run) layout reserved_m7 pma_top $(call checks_final,pma_top).odb

# ALL CHECKS
# Every check runs, whatever the ones before it gave.
CHECKS_ALL := check-flat-timing-pma_top check-clock-tree-pma_top check-utilization-pma_slice \
  check-utilization-pma_fit check-channels check-slvt-pma_slice check-slvt-pma_fit check-slvt-pma_top \
  check-reserved-m7
.PHONY: signoff-checks
signoff-checks:
	@failed=""; \
	for target in $(CHECKS_ALL); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF CHECKS PASS"

# BAD INPUTS
# Each check must fail on a bad input. The timing inputs are made from pma_fit's final database:
# constraints at half the period with 300 ps of hold uncertainty, a SPEF cut after 2,000 nets, and
# a netlist in which the first clock pin that the tree drives is left open.
checks_test = $(CHECKS_OUT)/test
checks_cells_lef = $(checks_lef)/asap7_tech_1x_201209.lef $(checks_lef)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(checks_lef)/asap7sc7p5t_28_L_1x_220121a.lef $(checks_lef)/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: test-check-flat-timing test-check-clock-tree test-check-utilization test-check-slvt \
  test-check-channels test-check-reserved-m7 test-signoff-checks
test-check-flat-timing:
	@mkdir -p $(checks_test)
	@sed -e 's/-period 980 /-period 490 /' -e 's/-hold 8 /-hold 300 /' constraints/pma_fit_func.sdc \
	  > $(checks_test)/pma_fit_tight.sdc
	@grep -q -- "-period 490 " $(checks_test)/pma_fit_tight.sdc && grep -q -- "-hold 300 " $(checks_test)/pma_fit_tight.sdc
	@$(call checks_flat,pma_fit) CHECKS_OUT=$(checks_test) FLAT_SDC=$(checks_test)/pma_fit_tight.sdc \
	  $(checks_expect) test-check-flat-timing 1 '^FAIL setup pma_fit func slow' '^FAIL hold pma_fit func slow' -- \
	  $(checks_run) flat flat_timing pma_fit func slow
	@test -s $(call checks_final,pma_fit).spef
	@awk '/^\*D_NET/ { nets++ } nets > 2000 { exit } { print }' $(call checks_final,pma_fit).spef \
	  > $(checks_test)/pma_fit_partial.spef
	@$(call checks_flat,pma_fit) CHECKS_OUT=$(checks_test) FLAT_PARASITICS="- $(checks_test)/pma_fit_partial.spef" \
	  $(checks_expect) test-check-flat-timing 2 '^ERROR flat_timing cannot run: [0-9]+ driven nets without parasitics' -- \
	  $(checks_run) flat flat_timing pma_fit func slow

test-check-clock-tree:
	@mkdir -p $(checks_test)
	@test -s $(call checks_final,pma_fit).v
	@sed '0,/\.CLK(clknet_[^)]*)/s//.CLK()/' $(call checks_final,pma_fit).v > $(checks_test)/pma_fit_open_clock.v
	@! cmp -s $(call checks_final,pma_fit).v $(checks_test)/pma_fit_open_clock.v
	@$(call checks_flat,pma_fit) CHECKS_OUT=$(checks_test) FLAT_NETLISTS=$(checks_test)/pma_fit_open_clock.v \
	  $(checks_expect) test-check-clock-tree 1 '^FAIL pma_fit slow: no clock reaches [0-9]+ of [0-9]+ registers' -- \
	  $(checks_run) flat clock_tree pma_fit func slow

test-check-utilization:
	@CHECKS_OUT=$(checks_test) $(checks_expect) test-check-utilization 1 @tests/cases/utilization_bad/expected.txt -- \
	  $(checks_run) layout utilization pma_fit tests/cases/utilization_bad/pma_fit.def $(checks_cells_lef)

test-check-slvt:
	@CHECKS_OUT=$(checks_test) $(checks_expect) test-check-slvt 1 @tests/cases/slvt_bad/expected.txt -- \
	  $(checks_run) layout slvt pma_slice tests/cases/slvt_bad/pma_slice.def $(checks_cells_lef)

test-check-channels:
	@CHECKS_OUT=$(checks_test) $(checks_expect) test-check-channels 1 @tests/cases/channels_bad/expected.txt -- \
	  $(checks_run) layout channels pma_top tests/cases/channels_bad/pma_top.def \
	  $(checks_lef)/asap7_tech_1x_201209.lef tests/cases/channels_bad/partitions.lef

test-check-reserved-m7:
	@CHECKS_OUT=$(checks_test) $(checks_expect) test-check-reserved-m7 1 @tests/cases/reserved_m7_bad/expected.txt -- \
	  $(checks_run) layout reserved_m7 pma_top tests/cases/reserved_m7_bad/pma_top.def \
	  $(checks_lef)/asap7_tech_1x_201209.lef

CHECKS_TESTS := test-check-flat-timing test-check-clock-tree test-check-utilization test-check-slvt \
  test-check-channels test-check-reserved-m7
test-signoff-checks:
	@failed=""; \
	for target in $(CHECKS_TESTS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "test-signoff-checks: every bad input fails as expected"
