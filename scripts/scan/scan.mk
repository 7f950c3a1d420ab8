# SCAN SHIFT SIMULATION
# Flushes every chain of a level at gate level, from the flow's database SCAN_SOURCE (3_place until
# the levels are routed, then 6_final). The top reads its partitions' databases of the same stem.
# No flow stage is run from here.
SCAN_SOURCE ?= 3_place
SCAN_THREADS ?= 8
SCAN_LEVELS := pma_slice pma_fit pma_top
scan_shift = FLOW_HOME=$(FLOW_HOME) SCAN_SOURCE=$(SCAN_SOURCE) SCAN_THREADS=$(SCAN_THREADS) scripts/scan/scan_shift.sh

.PHONY: scan-shift $(SCAN_LEVELS:%=%-scan-shift)
scan-shift: $(SCAN_LEVELS:%=%-scan-shift)

$(SCAN_LEVELS:%=%-scan-shift): %-scan-shift:
	@$(scan_shift) $*

# The flush must fail on a slice whose chain 2 skips one flop, on that chain alone, and must
# see it as one flop shorter.
.PHONY: test-scan-shift
test-scan-shift:
	@mkdir -p build/scan
	@log=build/scan/test_scan_shift.log; \
	if SCAN_OUT=build/scan/test SCAN_EDIT=tests/cases/scan_shift_bad/skip_flop.tcl $(scan_shift) pma_slice > $$log 2>&1; then \
	  echo "test-scan-shift: the flush passed a broken chain"; exit 1; \
	fi; \
	grep -q "^skip_flop: .* taken out of chain 2$$" build/scan/test/pma_slice.openroad.log || \
	  { echo "test-scan-shift: chain 2 was not broken"; tail -n 5 $$log; exit 1; }; \
	chains=$$(wc -l < build/scan/test/chains.txt); \
	length=$$(awk '$$1 == 2 { print $$3 }' build/scan/test/chains.txt); \
	[[ $$(grep -cE '^ +[0-9]+ .*  PASS$$' $$log) -eq $$((chains - 1)) ]] && \
	[[ $$(grep -cE '^ +[0-9]+ .*  FAIL [0-9]+ mismatches' $$log) -eq 1 ]] && \
	grep -qE "^ +[0-9]+ +2 +[0-9]+ +$$length .*  FAIL .*behaves as a chain of $$((length - 1)) flops" $$log || \
	  { echo "test-scan-shift: the broken chain was not found as expected"; cat $$log; exit 1; }; \
	grep -E '  FAIL ' $$log; \
	echo "test-scan-shift: the broken chain fails as expected"
