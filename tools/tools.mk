# Tool commands, with thread counts pinned so that several jobs share the machine
PNR = laypnr -threads 8 -no_splash
SYNTH = gatesyn
SYNTH_THREADS = 8
SIM = poppy sim --threads 4
# The simulator's option that dumps the words of arrays too
SIM_DUMP = +vcd_arrays
EQCHECK = eqcheck
EQCHECK_THREADS = 8

# Synthesis
# rtl/files.f lists the sources one a line; until it exists every rtl/*.v is read
RTL_FILES := $(if $(wildcard rtl/files.f),$(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' rtl/files.f),$(wildcard rtl/*.v))

build/synth/htp_core.v: $(RTL_FILES) $(wildcard rtl/*.vh) tools/synth.tcl constraints/func.sdc
	mkdir -p build/synth
	$(SYNTH) tools/synth.tcl $(SYNTH_THREADS) > build/synth/htp_core.log 2>&1 || { tail -n 40 build/synth/htp_core.log; exit 1; }

# Equivalence of the layout's last netlist and the RTL
# eqcheck refuses a path through a link and inputs in its working folder, so each run works in
# the real path of its folder under build/eq, with the inputs in inputs/ below it. Scan is held
# off and the scan outputs, which the RTL ties low, are taken off both designs.
EQ := build/eq
# The proof's excerpt in each equivalence folder, by the name that the rest of the project uses
EQ_REPORT := eqcheck.rpt
KIT_LIBRARIES = $(PDK_ROOT)/sky130A/libs.ref
CELL_LIBERTY = $(KIT_LIBRARIES)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBERTY = $(KIT_LIBRARIES)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Reference, netlist copy and job in folder $(1) for netlist $(2), with options $(3) of the copy, RTL
# files $(4) (their folders are the include path) and the stages folder $(5) of the synthesis that made $(2)
define eq_inputs
	rm -rf $(1)/inputs $(1)/job.yaml $(1)/report.json $(1)/eqcheck.log $(1)/eqcheck.rpt $(1)/exit_code
	mkdir -p $(1)/inputs
	test -d $(5) || { echo "$(5) is missing: synthesis writes the hints"; exit 1; }
	$(SYNTH) ref --top htp_core --lib $(CELL_LIBERTY) --lib $(SRAM_LIBERTY) $(addprefix -I ,$(patsubst %/,%,$(sort $(dir $(4))))) \
	  --ignore-assertions --remove-port scan_out --findings $(1)/inputs/ref.findings -o $(1)/inputs/ref.v $(4) \
	  > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	echo "rtl       $$(readlink -f $(dir $(firstword $(4)))), sha256 $$(cat $(4) | sha256sum | cut -c1-16)" > $(1)/netlist.txt
	echo "netlist   $$(readlink -f $(2)), sha256 $$(sha256sum < $(2) | cut -c1-16)" >> $(1)/netlist.txt
	$(PYTHON) tools/eq_netlist.py $(2) $(1)/inputs/netlist.v --top htp_core --remove-port scan_out $(3) >> $(1)/netlist.txt
	sed -e "s#@CELL_LIBERTY@#$$(readlink -f $(CELL_LIBERTY))#" -e "s#@SRAM_LIBERTY@#$$(readlink -f $(SRAM_LIBERTY))#" \
	  -e "s#@STAGES@#$$(readlink -f $(5))#" -e "s#@THREADS@#$(EQCHECK_THREADS)#" \
	  tools/eqcheck_job.yaml > $(1)/job.yaml
endef

# Run in folder $(1); the excerpt goes to $(1)/eqcheck.rpt and the exit code to $(1)/exit_code
define eq_run
	cd "$$(readlink -f $(1))" && start=$$(date +%s) && \
	  { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; } && \
	  { cat netlist.txt; echo "exit      $$(cat exit_code)"; echo "wall      $$(( $$(date +%s) - start )) s"; \
	    grep -E "Verdict|Found difference|diagnosis" eqcheck.log || true; \
	    grep -sE '^"(counted|resources)"' report.json || true; } > eqcheck.rpt
	cat $(1)/eqcheck.rpt
endef

.PHONY: check-equivalence check-equivalence-route check-equivalence-fails check-equivalence-b1 \
  check-equivalence-b1-fails

# The prerequisites below name $(FLOW) and B1's folders, which the Makefile, flow/b1.mk and eco/b1.mk
# set after including this file
.SECONDEXPANSION:

# A0: the final netlist against the RTL, with the hints of A0's synthesis
# Only exit 0 with an EQUIVALENT verdict passes; a difference (1), no answer (2) or a refusal (3 to 5) fails
check-equivalence: $$(FLOW)/final.v
	$(call eq_inputs,$(EQ),$(FLOW)/final.v,,$(RTL_FILES),build/synth/stages)
	$(call eq_run,$(EQ))
	test "$$(cat $(EQ)/exit_code)" = 0 && grep -q "Verdict: EQUIVALENT" $(EQ)/eqcheck.rpt

# The same check must find a difference, exit 1, in a copy with one gate swapped
check-equivalence-fails: $$(FLOW)/final.v
	$(call eq_inputs,$(EQ)/fails,$(FLOW)/final.v,--swap-gate,$(RTL_FILES),build/synth/stages)
	$(call eq_run,$(EQ)/fails)
	@if [ "$$(cat $(EQ)/fails/exit_code)" != 1 ]; then echo "eqcheck found no difference in the swapped gate"; exit 1; fi

# CI's proof: the netlist of the route stage, the last that CI builds
check-equivalence-route: $$(FLOW)/5_route.v
	$(call eq_inputs,$(EQ)/route,$(FLOW)/5_route.v,,$(RTL_FILES),build/synth/stages)
	$(call eq_run,$(EQ)/route)
	test "$$(cat $(EQ)/route/exit_code)" = 0 && grep -q "Verdict: EQUIVALENT" $(EQ)/route/eqcheck.rpt

# B1: the routed netlist of the ECO against the patched RTL, with the hints of B1's own synthesis
EQ_B1 = $(B1_BUILD)/eq
B1_STAGES = $(B1_SYNTH_RUN)/build/synth/stages

check-equivalence-b1: $$(B1_FLOW)/final.v $$(B1_NETLIST)
	$(call eq_inputs,$(EQ_B1),$(B1_FLOW)/final.v,,$(B1_RTL_FILES),$(B1_STAGES))
	$(call eq_run,$(EQ_B1))
	test "$$(cat $(EQ_B1)/exit_code)" = 0 && grep -q "Verdict: EQUIVALENT" $(EQ_B1)/eqcheck.rpt

check-equivalence-b1-fails: $$(B1_FLOW)/final.v $$(B1_NETLIST)
	$(call eq_inputs,$(EQ_B1)/fails,$(B1_FLOW)/final.v,--swap-gate,$(B1_RTL_FILES),$(B1_STAGES))
	$(call eq_run,$(EQ_B1)/fails)
	@if [ "$$(cat $(EQ_B1)/fails/exit_code)" != 1 ]; then echo "eqcheck found no difference in the swapped gate"; exit 1; fi
