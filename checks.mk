# Checks: sign-off groups, the early constraint check on the placed layout, and the project's own scripts

SIGNOFF_JOBS = 6
SIGNOFF = signoff run signoff/htp_core.toml -j $(SIGNOFF_JOBS)
SIGNOFF_FAST := lock,design,bench,mutants,coverage
SIGNOFF_B1 = signoff run signoff/htp_core_b1.toml -D b1_build=$(B1_BUILD) -D a0_flow=$(A0_FLOW)

.PHONY: ci ci-sources ci-layout check-route signoff-fast signoff-early signoff-early-b1

# What CI runs on every landing, in two parts side by side: the sign-off groups that need only the
# sources, and A0's layout at full size through detailed routing with the route stage's checks, the
# floorplan and scan targets, the early constraint check on the placed layout and the proof of the
# routed netlist. The part jobs' thread counts (tools/tools.mk, SIGNOFF_JOBS) add up to about the
# machine's 15 cores. Everything after routing, each failing case and revision B1 run under make signoff.
CI_JOBS = 2

ci:
	$(MAKE) -j $(CI_JOBS) ci-sources ci-layout

ci-sources: signoff-fast

ci-layout: check-route check-floorplan signoff-early check-equivalence-route

# The route stage's own verdicts on its layout (flow/route.tcl): unmatched constraints, unconstrained
# endpoints, macros, supplies, unrouted nets, router violations and slack
check-route: $(FLOW)/5_route.odb
	@cat $(FLOW)/reports/route_check.txt
	@grep -q '^[1-9][0-9]* passed, [0-9]* pending, 0 failed$$' $(FLOW)/reports/route_check.txt \
	  || { echo "the routed layout failed its checks"; exit 1; }

signoff-fast:
	$(SIGNOFF) --only $(SIGNOFF_FAST)

# The constraints and taps of the placed design, before routing
signoff-early: $(FLOW)/3_place.odb
	$(SIGNOFF) --early $(FLOW)/3_place.def

# B1 has no placement of its own, so its constraints and taps are checked on its final DEF
signoff-early-b1: $$(B1_FLOW)/final.def
	$(SIGNOFF_B1) -j $(B1_THREADS) --early $(B1_FLOW)/final.def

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

# Readback pace: the freeze run of the bench, whose long stream on an idle link is held to the exact
# pace, on the RTL and on copies of the packet unit that write readback entries whatever the FIFO's
# count, or only while it holds one entry. Each bad case must fail on its own check.
BENCH_FILES = $(RTL_FILES) tb/cells.v tb/sram_model.v model/htp_model.sv tb/htp_tb.sv
PACE_BAD_CASES := readback_pace_unlimited:earliest readback_pace_slow:idle

.PHONY: check-bench-pace check-bench-pace-fails

check-bench-pace:
	@mkdir -p $(DV)/pace
	@printf '%s\n' $(BENCH_FILES) > $(DV)/pace/files.f
	$(SIM) +incdir+rtl +incdir+model --timescale 1ns/1ps -f $(DV)/pace/files.f --top htp_tb \
	  +test=freeze +period_ns=10 > $(DV)/pace/sim.log 2>&1 || { tail -n 20 $(DV)/pace/sim.log; exit 1; }
	@grep "^BENCH" $(DV)/pace/sim.log
	@test "$$(grep "^BENCH" $(DV)/pace/sim.log)" = "BENCH PASS"

check-bench-pace-fails:
	@for item in $(PACE_BAD_CASES); do \
	  name=$${item%%:*}; check=$${item#*:}; work=$(DV)/pace_$$name; mkdir -p $$work; \
	  sed -f tests/cases/$$name.sed rtl/htp_packet.v > $$work/htp_packet.v; \
	  if cmp -s rtl/htp_packet.v $$work/htp_packet.v; then echo "$$name changed nothing"; exit 1; fi; \
	  printf '%s\n' $(BENCH_FILES) | sed "s#^rtl/htp_packet.v\$$#$$work/htp_packet.v#" > $$work/files.f; \
	  $(SIM) +incdir+rtl +incdir+model --timescale 1ns/1ps -f $$work/files.f --top htp_tb \
	    +test=freeze +period_ns=10 > $$work/sim.log 2>&1; \
	  if ! grep -q "^BENCH FAIL" $$work/sim.log || ! grep -q "^ERROR.*readback pace.*$$check" $$work/sim.log; then \
	    tail -n 5 $$work/sim.log; echo "the pace check ($$check) did not fail with $$name"; exit 1; fi; \
	  echo "$$name:"; grep "^ERROR.*readback pace.*$$check" $$work/sim.log | head -n 2; \
	done

# Power figures: each register's load duty on the workload run of the RTL, and the power of a
# whole sign-off run by unit and kind of cell
POWER_RUN ?= build/signoff/htp_core
.PHONY: load-duty power-breakdown

load-duty: build/synth/htp_core.v
	SIM="$(SIM)" SIM_DUMP="$(SIM_DUMP)" $(PYTHON) scripts/load_duty.py --netlist build/synth/htp_core.v --work $(DV)/duty

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(FLOW)/final.v \
	  --limits signoff/htp_core.limits.toml --out $(POWER_RUN)/power_breakdown.txt

# Sign-off: A0's layout from the RTL to GDS and B1's ECO on it, the project's own checks of both with
# A0's failing cases and that of B1's trial wiring (A0's clock check among them), then one whole run
# of the sign-off command for each revision (about half an hour each), outside CI. B1's run goes ahead
# when A0's fails, and the target fails when either run does.
.PHONY: signoff
signoff: gds picture check-floorplan check-floorplan-fails check-capture-fails check-gates-fails check-spares-fails \
    check-layout check-layout-fails port-clocks port-clocks-fails check-clock check-clock-fails \
    check-equivalence check-equivalence-fails check-scan check-scan-fails check-xprop check-xprop-fails \
    check-bench-pace check-bench-pace-fails b1 b1-trial-fails check-b1-layout check-xor spare-map \
    check-equivalence-b1 signoff-early-b1
	status=0; \
	signoff run signoff/htp_core.toml -j 6 --record || status=1; \
	$(SIGNOFF_B1) -j 6 --record || status=1; \
	exit $$status
