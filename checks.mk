# Checks: sign-off groups, the early constraint check on the placed layout, and the project's own scripts

SIGNOFF := signoff run signoff/htp_core.toml -j 8
SIGNOFF_FAST := lock,design,bench,mutants,coverage

.PHONY: ci signoff-fast signoff-early

# What CI runs on every landing: the sign-off groups that need only the sources, the layout at full
# size through detailed routing and GDS, and the project's own checks, each with its failing case
ci: signoff-fast gds picture check-floorplan check-floorplan-fails signoff-early \
    check-layout check-layout-fails port-clocks port-clocks-fails check-equivalence check-equivalence-fails \
    check-scan check-scan-fails check-xprop check-xprop-fails

signoff-fast:
	$(SIGNOFF) --only $(SIGNOFF_FAST)

# The constraints and taps of the placed design, before routing
signoff-early: $(FLOW)/3_place.odb
	$(SIGNOFF) --early $(FLOW)/3_place.def

# Simulation checks: scan shift on the routed netlist, reset from an unknown state on the RTL and
# the synthesized netlist
DV := build/dv
SCAN_NETLIST ?= $(FLOW)/final.v
SCAN_REPORT ?= $(FLOW)/scan_chains.rpt
XPROP_NETLIST ?= build/synth/htp_core.v

.PHONY: check-scan check-scan-fails check-xprop check-xprop-fails

check-scan: $(SCAN_NETLIST) $(SCAN_REPORT)
	SIM="$(SIM)" scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --work $(DV)/scan

# The shift must fail when the reset synchronizers lose their test-mode bypass, and when the lockup
# latch opens on the wrong clock phase
SCAN_BAD_CASES := reset_bypass_cut lockup_latch_inverted

check-scan-fails: $(SCAN_NETLIST) $(SCAN_REPORT)
	@for case in $(SCAN_BAD_CASES); do \
	  mkdir -p $(DV)/scan_$$case; \
	  if SIM="$(SIM)" scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --work $(DV)/scan_$$case --edit tests/cases/$$case.sed > $(DV)/scan_$$case/result.txt 2>&1; then \
	    cat $(DV)/scan_$$case/result.txt; echo "the scan shift passed with $$case"; exit 1; fi; \
	  echo "$$case:"; grep "^FAIL chain" $(DV)/scan_$$case/result.txt || exit 1; \
	done

check-xprop: $(XPROP_NETLIST)
	SIM="$(SIM)" scripts/xprop.sh --work $(DV)/xprop_rtl
	SIM="$(SIM)" scripts/xprop.sh --work $(DV)/xprop_netlist --netlist $(XPROP_NETLIST)

# The reset check must fail when out_valid loses its asynchronous reset
check-xprop-fails:
	@mkdir -p $(DV)/xprop_out_valid
	@if SIM="$(SIM)" scripts/xprop.sh --work $(DV)/xprop_out_valid \
	  --edit rtl/htp_packet.v:tests/cases/out_valid_no_reset.sed > $(DV)/xprop_out_valid/result.txt 2>&1; then \
	  cat $(DV)/xprop_out_valid/result.txt; echo "the reset check passed with out_valid unreset"; exit 1; fi
	@grep "out_valid is x" $(DV)/xprop_out_valid/result.txt | head -n 2

# Sign-off: the layout from the RTL to GDS, the project's own checks, then one whole run of the
# sign-off command (about half an hour), outside CI
.PHONY: signoff
signoff: gds check-floorplan check-layout port-clocks check-equivalence check-scan check-xprop
	signoff run signoff/htp_core.toml -j 6
