# Revision B1: B1's synthesized netlist built from spare cells of A0's routed database, its layer XOR against A0 and the spare-cell map
# Included at the end of the Makefile, which defines FLOW, SRAM, PLATFORM, checksum and the tool commands.

A0_FLOW ?= $(FLOW)
B1_BUILD ?= build/b1
B1_FLOW ?= $(B1_BUILD)/flow
B1_SRC ?= $(B1_BUILD)/src
B1_THREADS ?= 4
B1_VIEWS := $(B1_FLOW)/views/$(SRAM).lef $(B1_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
GDS_KIT = --tech $(PLATFORM)/sky130hd.lyt --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef \
  --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --cells $(CELL_GDS) --cells $(SRAM_KIT)/gds/$(SRAM).gds

.PHONY: b1 b1-synth b1-trial-fails check-b1-layout check-xor check-xor-fails spare-map spare-map-fails

b1: $(B1_FLOW)/final.gds

# B1's synthesis
# The synthesis script reads rtl/ and constraints/ from where it runs, so it runs
# in a folder that links them to the patched copy and to A0's constraints.
B1_NETLIST ?= $(B1_BUILD)/synth/htp_core.v
B1_SYNTH_RUN := $(B1_BUILD)/synth/run
b1-synth: $(B1_NETLIST)

$(B1_NETLIST): $(B1_SRC)/patched.sum tools/synth.tcl constraints/func.sdc
	rm -rf $(B1_SYNTH_RUN)
	mkdir -p $(B1_SYNTH_RUN)
	ln -s $(abspath $(B1_SRC))/rtl $(B1_SYNTH_RUN)/rtl
	ln -s $(CURDIR)/constraints $(B1_SYNTH_RUN)/constraints
	cd $(B1_SYNTH_RUN) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(B1_THREADS) > synth.log 2>&1 || { tail -n 40 synth.log; exit 1; }
	cp $(B1_SYNTH_RUN)/build/synth/htp_core.v $@

# B1 is built with the SRAM views that A0 was built with
$(B1_FLOW)/views/%: $(A0_FLOW)/views/%
	mkdir -p $(@D)
	cp $< $@

B1_ECO_INPUTS := flow/settings.tcl flow/layer_rc.tcl flow/eco_b1.tcl $(MODE_SDCS) $(B1_VIEWS) $(B1_NETLIST) \
  $(A0_FLOW)/6_final.odb
B1_FINAL_INPUTS := flow/settings.tcl flow/layer_rc.tcl flow/finish.tcl flow/final_check.tcl $(MODE_SDCS) $(B1_VIEWS) \
  $(B1_FLOW)/5_eco.odb
B1_GDS_INPUTS := flow/gds.py $(B1_FLOW)/final.def $(B1_VIEWS)

$(B1_FLOW)/5_eco.sum: $(B1_ECO_INPUTS) FORCE
	$(checksum)
$(B1_FLOW)/6_final.sum: $(B1_FINAL_INPUTS) FORCE
	$(checksum)
$(B1_FLOW)/final.gds.sum: $(B1_GDS_INPUTS) FORCE
	$(checksum)

# The spare cells' edit and routing, then A0's own final stage on the result
define run_b1_stage
	@mkdir -p $(B1_FLOW)/logs
	FLOW_DIR=$(B1_FLOW) FLOW_THREADS=$(B1_THREADS) A0_FLOW_DIR=$(A0_FLOW) B1_NETLIST=$(B1_NETLIST) \
	  $(PNR) -exit $(1) > $(B1_FLOW)/logs/$(2).log 2>&1 || { tail -n 40 $(B1_FLOW)/logs/$(2).log; exit 1; }
endef

$(B1_FLOW)/5_eco.odb: $(B1_FLOW)/5_eco.sum
	$(call run_b1_stage,flow/eco_b1.tcl,5_eco_b1)
	@cat $(B1_FLOW)/reports/eco_summary.txt

$(B1_FLOW)/6_final.odb: $(B1_FLOW)/6_final.sum
	$(call run_b1_stage,flow/finish.tcl,6_final)
	@cat $(B1_FLOW)/reports/final_summary.txt

$(B1_FLOW)/final.def $(B1_FLOW)/final.v: $(B1_FLOW)/6_final.odb

$(B1_FLOW)/final.gds: $(B1_FLOW)/final.gds.sum
	$(PYTHON_EXE) flow/gds.py $(B1_FLOW)/final.def $@ $(GDS_KIT) --lef $(B1_FLOW)/views/$(SRAM).lef \
	  > $(B1_FLOW)/logs/gds.log 2>&1 || { tail -n 20 $(B1_FLOW)/logs/gds.log; exit 1; }

# The ECO's trial wiring on A0's database must undo a clean trial, and stop on a pin left on a trial net
# and on an A0 folder without its extraction
b1-trial-fails: $(A0_FLOW)/6_final.odb
	@mkdir -p $(B1_BUILD)/trial_fails
	FLOW_DIR=$(A0_FLOW) A0_FLOW_DIR=$(A0_FLOW) $(PNR) -exit tests/cases/b1_trial_leak.tcl \
	  > $(B1_BUILD)/trial_fails/trial_leak.log 2>&1 || { tail -n 20 $(B1_BUILD)/trial_fails/trial_leak.log; exit 1; }
	@grep -E "^(clean trial|leaked pin|missing extraction):" $(B1_BUILD)/trial_fails/trial_leak.log

check-b1-layout: $(B1_FLOW)/6_final.odb
	$(PYTHON) scripts/check_layout.py --flow $(B1_FLOW) $(LAYOUT_LEFS) --lef $(B1_FLOW)/views/$(SRAM).lef \
	  --report $(B1_FLOW)/reports/check_layout.txt

# Layer XOR of B1 against A0 through li1
XOR_A ?= $(A0_FLOW)/final.gds
XOR_B ?= $(B1_FLOW)/final.gds
XOR_OUT ?= $(B1_FLOW)/xor

check-xor: $(XOR_A) $(XOR_B)
	$(PYTHON_EXE) scripts/xor_layers.py $(XOR_A) $(XOR_B) --threads $(B1_THREADS) --report $(XOR_OUT)/xor_layers.txt

# The same XOR must fail on a copy of A0 with one logic cell moved by one site
XOR_MOVED := $(XOR_OUT)/cell_moved
check-xor-fails: $(XOR_A) $(A0_FLOW)/6_final.odb
	@mkdir -p $(XOR_MOVED)
	FLOW_DIR=$(A0_FLOW) XOR_MOVED_DEF=$(XOR_MOVED)/final.def $(PNR) -exit tests/cases/cell_moved_one_site.tcl \
	  > $(XOR_MOVED)/copy.log 2>&1 || { tail -n 20 $(XOR_MOVED)/copy.log; exit 1; }
	@grep "^moved " $(XOR_MOVED)/copy.log
	$(PYTHON_EXE) flow/gds.py $(XOR_MOVED)/final.def $(XOR_MOVED)/final.gds $(GDS_KIT) --lef $(A0_FLOW)/views/$(SRAM).lef \
	  > $(XOR_MOVED)/gds.log 2>&1 || { tail -n 20 $(XOR_MOVED)/gds.log; exit 1; }
	@if $(PYTHON_EXE) scripts/xor_layers.py $(XOR_A) $(XOR_MOVED)/final.gds --threads $(B1_THREADS) \
	  --report $(XOR_MOVED)/xor_layers.txt > $(XOR_MOVED)/xor.log 2>&1; then \
	  cat $(XOR_MOVED)/xor.log; echo "the layer XOR passed a moved cell"; exit 1; fi
	@grep -E "^(diff|poly|li1)\.drawing .* FAIL$$" $(XOR_MOVED)/xor_layers.txt
	@grep "^XOR FAIL" $(XOR_MOVED)/xor_layers.txt

# Spare-cell map, from A0's final DEF and scan report, with B1's choices once built
# The reach is checked from the orbit write enable's register and from the read
# queue's bit 19, where the STATUS read lands, each against the cell types that
# its B1 register takes.
B1_SPARE_LOG ?= $(B1_FLOW)/reports/eco_b1_spares.txt
SPARE_MAP ?= doc/spare_map.rst
SPARE_POINTS := --point 'u_orbit.kick_turn=^u_orbit\.orbit_we\$$' --point 'u_packet.framing_error=^u_packet\.queue\[\d+\]\[19\]'
spare-map: $(A0_FLOW)/final.def
	$(PYTHON) scripts/spare_map.py --def $(A0_FLOW)/final.def --scan $(A0_FLOW)/scan_chains.rpt \
	  $(if $(wildcard $(B1_SPARE_LOG)),--b1 $(B1_SPARE_LOG)) $(SPARE_POINTS) --output $(SPARE_MAP)

# The reach check must fail when no group lies within 1 um of either place
spare-map-fails: $(A0_FLOW)/final.def
	@mkdir -p $(B1_FLOW)/reports
	@if $(PYTHON) scripts/spare_map.py --def $(A0_FLOW)/final.def --scan $(A0_FLOW)/scan_chains.rpt $(SPARE_POINTS) \
	  --reach 1 --output $(B1_FLOW)/reports/spare_map_near.rst > $(B1_FLOW)/reports/spare_map_near.log 2>&1; then \
	  cat $(B1_FLOW)/reports/spare_map_near.log; echo "the reach check passed a reach of 1 um"; exit 1; fi
	@grep -m 2 " FAIL$$" $(B1_FLOW)/reports/spare_map_near.log

# Hand-off set of B1 beside A0's, with its spare-cell map, the layer XOR against A0 and its own
# equivalence report
HANDOFF_B1 := $(HANDOFF)/b1
B1_HANDOFF_VIEWS := $(B1_FLOW)/views_out/htp_core.lef $(B1_FLOW)/views_out/htp_core_ss_100C_1v60.lib \
  $(B1_FLOW)/views_out/htp_core_ff_n40C_1v95.lib
.PHONY: views-b1

views-b1: $(HANDOFF_B1)/htp_core.lef check-xor check-equivalence-b1 check-handoff-sdc-b1
	$(PYTHON) scripts/spare_map.py --def $(A0_FLOW)/final.def --scan $(A0_FLOW)/scan_chains.rpt \
	  --b1 $(B1_SPARE_LOG) $(SPARE_POINTS) --output $(HANDOFF_B1)/htp_core.spare_map.rst
	cp $(XOR_OUT)/xor_layers.txt $(HANDOFF_B1)/htp_core.xor_layers.txt
	cp $(EQ_B1)/$(EQ_REPORT) $(HANDOFF_B1)/htp_core.equivalence.rpt

$(B1_FLOW)/views_out/htp_core_ss_100C_1v60.lib $(B1_FLOW)/views_out/htp_core.lef: $(B1_FLOW)/6_final.odb flow/views.tcl
	$(call write_views,$(B1_FLOW),slow,$(B1_THREADS))

$(B1_FLOW)/views_out/htp_core_ff_n40C_1v95.lib: $(B1_FLOW)/6_final.odb flow/views.tcl
	$(call write_views,$(B1_FLOW),fast,$(B1_THREADS))

$(HANDOFF_B1)/htp_core.lef: $(B1_HANDOFF_VIEWS) $(B1_FLOW)/final.gds $(B1_FLOW)/final.v $(B1_FLOW)/views_out/abstract_check.txt
	$(call copy_views,$(B1_FLOW),$(HANDOFF_B1))

# B1's abstract against B1's GDS, as A0's (check-abstract), and the same as A0's
.PHONY: check-abstract-b1
check-abstract-b1: $(B1_FLOW)/views_out/abstract_check.txt

$(B1_FLOW)/views_out/abstract_check.txt: $(B1_FLOW)/views_out/htp_core.lef $(B1_FLOW)/final.gds scripts/check_abstract.py \
    $(A0_FLOW)/views_out/htp_core.lef
	cmp $(A0_FLOW)/views_out/htp_core.lef $(B1_FLOW)/views_out/htp_core.lef
	$(call check_abstract,$(B1_FLOW))
