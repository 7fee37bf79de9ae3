# Nechako-RCE build
#
# Every result is rebuilt from committed files. Stages run again when the
# content of their inputs changes; build/ may be a link to a cache folder.

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
LEVELS := rce_bank rce_sweep rce_top

.PHONY: all model bench early floorplan-check floorplan-fault ci signoff clean \
  signoff-partitions signoff-tops signoff-frozen-top signoff-shipped-top
all: bank-place sweep-place top-place

include flow/Makefile.partition
include flow/Makefile.top
include flow/Makefile.checks
include flow/Makefile.flat
include flow/Makefile.eco

# model checks, outside CI
model:
	$(MAKE) -C model all

# function checks of every level, coverage and mutants included, as in CI
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$$level.bench -j $(THREADS) || exit 1; \
	done

# constraints and taps before routing, on the placed databases
early: bank-place sweep-place top-place
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.odb --out $(BUILD)/signoff/$$level.early -j $(THREADS) || exit 1; \
	done

# floorplan and scan targets of the placed levels
floorplan-check: bank-place sweep-place top-place
	for level in $(LEVELS); do \
	  LEVEL=$$level DB=$(BUILD)/$$level/placed.odb openroad -no_init -exit \
	    -log $(BUILD)/$$level/logs/floorplan_check.log scripts/check_floorplan.tcl > /dev/null || \
	    { grep -E "^FAIL" $(BUILD)/$$level/logs/floorplan_check.log; exit 1; }; \
	done

# The check must fail on a floorplan with a turned macro and a moved port.
floorplan-fault: bank-gpl
	mkdir -p $(BUILD)/checks
	DB=$(BUILD)/rce_bank/gpl.odb BAD_DB=$(BUILD)/checks/bank_fault.odb \
	  openroad -no_init -exit -log $(BUILD)/checks/floorplan_fault.log tests/cases/floorplan_fault.tcl > /dev/null
	! LEVEL=rce_bank DB=$(BUILD)/checks/bank_fault.odb openroad -no_init -exit \
	  -log $(BUILD)/checks/floorplan_fault_check.log scripts/check_floorplan.tcl > /dev/null
	grep -q "^FAIL orientation/" $(BUILD)/checks/floorplan_fault_check.log
	grep -q "^FAIL pin_sides" $(BUILD)/checks/floorplan_fault_check.log
	@echo "floorplan check fails on the faulty floorplan, as it must"

# Landing checks. CI builds the top no further than placement, on views of
# the placed partitions, which keeps it to about an hour.
ci: export PARTITION_VIEW_STAGE = placed
ci:
	$(MAKE) bench
	$(MAKE) eco2-bench eco-test-fault eco2-test-fault eco2-rtl-delta eco2-rtl-delta-fault
	$(MAKE) -j2 bank-place sweep-place
	$(MAKE) top-place
	$(MAKE) floorplan-check
	$(MAKE) floorplan-fault
	$(MAKE) early
	$(MAKE) slvt-check slvt-fault
	$(MAKE) xprop-check xprop-fault
	$(MAKE) -j2 scan-check
	$(MAKE) scan-fault
	$(MAKE) budget-freeze-check budget-freeze-fault budget-views-fault budget-views-input-fault

# Sign-off
#
# Every level from the committed files to GDS and hand-off views, the whole
# sign-off run of each level, then the project's own checks on the routed
# databases. RECORD=--record adds the runs to runs/signoff.csv. A run that
# ends OPEN, with every failure on the pending list, lets the next go on.
# The top's stages up to global route run on 8 threads and its routing on
# 12 (detailed routing is most of a top's time on a 15-core machine); each
# count is fixed, since results repeat only at the same count.
# Each level is signed off once it is built, beside the next one's build:
# the partitions' whole runs (3 jobs each, one after the other) beside the
# top's, the frozen top's (3 jobs) beside the ECOs', so that a level that
# stops leaves those before it signed off. Each build make runs on its own
# (-j1), with no other make beside it.
# Every own check runs even when an earlier one fails. As with a whole run,
# the end is PASS, OPEN or FAIL: budget-check and ir-levels stand for the
# rows port_budgets and ir_levels of signoff/pending, so while such a row is
# listed, a failure of its check with the check's own FAIL verdict leaves
# the target OPEN, and the target exits 0 with the open checks named. Any
# other failure fails it: another check, one of those two stopping before
# its verdict (a missing file, a crash), or its row gone.
RECORD ?=
SIGNOFF_JOBS ?= 5

signoff:
	$(MAKE) -j2 bank-views sweep-views bank-gds sweep-gds PARTITION_THREADS=7
	$(MAKE) -j2 signoff-partitions signoff-tops
	signoff run signoff/rce_top_eco.toml --only rtl --out $(BUILD)/signoff/rce_top_eco.rtl -j $(SIGNOFF_JOBS)
	status=0; open=""; \
	$(MAKE) -k floorplan-check slvt-check xprop-check wells-check CHECK_STAGE=final $(ECO_CHECKS) || status=1; \
	$(MAKE) -k -j2 scan-check CHECK_STAGE=final $(ECO_CHECKS) || status=1; \
	$(MAKE) -k -j2 flat-timing FLAT_THREADS=4 $(ECO_CHECKS) || status=1; \
	$(MAKE) budget-check || { grep -q "^FAIL port budgets do not cover" $(FLAT)/budget_check.rst && \
	  open="$$open budget-check:port_budgets" || status=1; }; \
	$(MAKE) budget-freeze-check || status=1; \
	$(MAKE) ir-levels $(ECO_CHECKS) || { grep -q "^FAIL " $(FLAT)/ir_levels.txt && \
	  open="$$open ir-levels:ir_levels" || status=1; }; \
	$(MAKE) eco2-rtl-delta || status=1; \
	$(MAKE) -k floorplan-fault scan-fault slvt-fault xprop-fault flat-timing-fault budget-check-fault \
	  budget-freeze-fault budget-views-fault budget-views-input-fault ir-levels-fault wells-fault eco2-rtl-delta-fault \
	  CHECK_STAGE=final || status=1; \
	for item in $$open; do \
	  grep -q "^$${item#*:} " signoff/pending || { echo "own check $${item%%:*} failed, and signoff/pending has no row $${item#*:}"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "OWN CHECKS FAIL"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "OWN CHECKS OPEN:$$open (check:pending row)"; else echo "OWN CHECKS PASS"; fi

signoff-partitions:
	for level in rce_bank rce_sweep; do \
	  signoff run signoff/$$level.toml $(RECORD) --out $(BUILD)/signoff/$$level -j 3 || exit 1; \
	done

signoff-tops:
	$(MAKE) -j1 top-grt TOP_THREADS=8
	$(MAKE) -j1 top-route top-gds top-views TOP_THREADS=12
	$(MAKE) -j2 signoff-frozen-top signoff-shipped-top

signoff-frozen-top:
	signoff run signoff/rce_top.toml $(RECORD) --out $(BUILD)/signoff/rce_top -j 3

signoff-shipped-top:
	$(MAKE) -j1 eco-synth eco-route eco2-synth eco2-route eco2-gds eco2-views TOP_THREADS=12
	signoff run signoff/rce_top_eco2.toml $(RECORD) --out $(BUILD)/signoff/rce_top_eco2 -j $(SIGNOFF_JOBS)

clean:
	rm -rf $(BUILD)/*
