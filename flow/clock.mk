# Clock insertion and skew against flow/clock_targets.tcl, one corner a session

.PHONY: check-clock check-clock-fails

# The routed block by default.  A database from before routing is judged on
# global routes (CLOCK_PARASITICS=global) or placement estimates (placement);
# make's -o on CLOCK_DB checks a folder's database as it stands, without
# redoing its stages.
CLOCK_DB ?= $(FLOW)/6_final.odb
CLOCK_PARASITICS ?= extracted
CLOCK_REPORTS := $(FLOW)/reports

check-clock: $(CLOCK_DB)
	@mkdir -p $(FLOW)/logs $(CLOCK_REPORTS)
	@failed=0; for corner in slow fast; do \
	  rm -f $(CLOCK_REPORTS)/clock_check_$$corner.txt; \
	  CLOCK_CHECK_DB=$(CLOCK_DB) CLOCK_CHECK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_CHECK_OUT=$(CLOCK_REPORTS) \
	    CLOCK_CHECK_CORNER=$$corner $(PNR) -exit flow/clock_check.tcl > $(FLOW)/logs/clock_check_$$corner.log 2>&1 || failed=1; \
	  cat $(CLOCK_REPORTS)/clock_check_$$corner.txt || { tail -n 20 $(FLOW)/logs/clock_check_$$corner.log; failed=1; }; \
	  grep -qx "failures 0" $(CLOCK_REPORTS)/clock_check_$$corner.txt || failed=1; \
	done; test $$failed = 0

# The same check must fail on a copy with the deepest core_clk leaf buffer fed from the root buffer.
# Both runs take targets loose enough that the database as built meets them.
CLOCK_BAD := $(FLOW)/clock_check_bad
CLOCK_LOOSE := tests/cases/clock_targets_loose.tcl
CLOCK_BAD_ENV := CLOCK_CHECK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_TARGETS=$(CLOCK_LOOSE) CLOCK_CHECK_CORNER=slow

check-clock-fails: $(CLOCK_DB)
	@mkdir -p $(CLOCK_BAD)/built $(CLOCK_BAD)/moved
	@rm -f $(CLOCK_BAD)/built/clock_check_slow.txt $(CLOCK_BAD)/moved/clock_check_slow.txt $(CLOCK_BAD)/bad.odb
	@CLOCK_CHECK_DB=$(CLOCK_DB) CLOCK_CHECK_OUT=$(CLOCK_BAD)/built $(CLOCK_BAD_ENV) \
	  $(PNR) -exit flow/clock_check.tcl > $(CLOCK_BAD)/built/check.log 2>&1 \
	  || { tail -n 20 $(CLOCK_BAD)/built/check.log; echo "the clock check failed the database as built"; exit 1; }
	CLOCK_CHECK_SOURCE=$(CLOCK_DB) CLOCK_CHECK_DB=$(CLOCK_BAD)/bad.odb CLOCK_CHECK_PARASITICS=$(CLOCK_PARASITICS) \
	  $(PNR) -exit tests/cases/clock_leaf_from_root.tcl > $(CLOCK_BAD)/copy.log 2>&1 || { tail -n 20 $(CLOCK_BAD)/copy.log; exit 1; }
	@grep "moved from" $(CLOCK_BAD)/copy.log
	@if CLOCK_CHECK_DB=$(CLOCK_BAD)/bad.odb CLOCK_CHECK_OUT=$(CLOCK_BAD)/moved $(CLOCK_BAD_ENV) \
	  $(PNR) -exit flow/clock_check.tcl > $(CLOCK_BAD)/moved/check.log 2>&1; then \
	  cat $(CLOCK_BAD)/moved/clock_check_slow.txt; echo "the clock check passed a leaf fed from the root"; exit 1; fi
	@grep "^clock core_clk free .* FAIL skew$$" $(CLOCK_BAD)/moved/clock_check_slow.txt

# Levels of the core_clk tree at both corners: cells, loads, wire and delay by
# level, and the stages to the latest and earliest clock pin.  An analysis
# without limits; it fails only where it cannot time the tree.
.PHONY: clock-levels
clock-levels: $(CLOCK_DB)
	@mkdir -p $(FLOW)/logs $(CLOCK_REPORTS)
	@for corner in slow fast; do \
	  rm -f $(CLOCK_REPORTS)/clock_levels_$$corner.txt; \
	  CLOCK_CHECK_DB=$(CLOCK_DB) CLOCK_CHECK_OUT=$(CLOCK_REPORTS) CLOCK_CHECK_CORNER=$$corner \
	    $(PNR) -exit flow/clock_levels.tcl > $(FLOW)/logs/clock_levels_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLOW)/logs/clock_levels_$$corner.log; exit 1; }; \
	  cat $(CLOCK_REPORTS)/clock_levels_$$corner.txt; \
	done
