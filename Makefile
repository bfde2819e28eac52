# htp_core build: synthesis (tools/tools.mk), floorplan, power grid, placement, clock tree, routing, GDS and their checks

.DEFAULT_GOAL := place

include tools/tools.mk

FLOW := build/flow
NETLIST ?= build/synth/htp_core.v
SDC ?= constraints/func.sdc
SCAN_FLOW ?= 1
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= python3
export NETLIST SDC SCAN_FLOW
export FLOW_DIR := $(FLOW)

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS := $(FLOW)/views/$(SRAM).lef $(FLOW)/views/$(SRAM)_TT_1p8V_25C.lib

.PHONY: floorplan pdn place picture cts route eco final gds check-floorplan check-floorplan-fails check-capture-fails check-gates-fails check-spares-fails check-layout \
  check-layout-fails clean-flow FORCE

floorplan: $(FLOW)/2_pdn.odb
pdn: $(FLOW)/2_pdn.odb
place: $(FLOW)/3_place.odb picture
picture: $(FLOW)/reports/htp_core_placed.png
cts: $(FLOW)/4_cts.odb
route: $(FLOW)/5_route.odb $(FLOW)/reports/htp_core_congestion.png
eco: $(FLOW)/5_eco.odb
final: $(FLOW)/6_final.odb
gds: $(FLOW)/final.gds $(FLOW)/reports/htp_core_congestion.png

# SRAM views
# The kit's Liberty limits address and mask transitions to 0.04 ns, which no
# driver meets, and its LEF gives no gate area for antenna repair.
$(FLOW)/views/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(FLOW)/views/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Stage stamps
# Each stamp holds the checksums of a stage's inputs and changes only with them,
# so a stage is redone when an input's content changes, not its time.
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

FLOORPLAN_INPUTS := rtl/htp_config.vh flow/settings.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(NETLIST) $(VIEWS)
PDN_INPUTS := flow/settings.tcl flow/pdn.tcl $(FLOW)/1_floorplan.odb
PLACE_INPUTS := flow/settings.tcl flow/layer_rc.tcl flow/place.tcl flow/regions.tcl flow/spares.tcl flow/scan_stitch.tcl $(SDC) $(VIEWS) $(FLOW)/2_pdn.odb
MODE_SDCS := constraints/func.sdc constraints/shift.sdc
CTS_INPUTS := flow/settings.tcl flow/layer_rc.tcl flow/cts.tcl flow/clock_trunk.tcl $(MODE_SDCS) $(VIEWS) $(FLOW)/3_place.odb
ROUTE_INPUTS := flow/settings.tcl flow/layer_rc.tcl flow/detours.tcl flow/route.tcl $(MODE_SDCS) $(VIEWS) $(FLOW)/4_cts.odb
ECO_INPUTS := flow/settings.tcl flow/layer_rc.tcl flow/extraction.tcl flow/detours.tcl flow/eco.tcl flow/clock_balance.tcl flow/clock_targets.tcl $(MODE_SDCS) $(VIEWS) $(FLOW)/5_route.odb
FINAL_INPUTS := flow/settings.tcl flow/layer_rc.tcl flow/extraction.tcl flow/finish.tcl flow/final_check.tcl $(MODE_SDCS) $(VIEWS) $(FLOW)/5_eco.odb
GDS_INPUTS := flow/gds.py $(FLOW)/final.def $(VIEWS)

$(FLOW)/1_floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(checksum)
$(FLOW)/2_pdn.sum: $(PDN_INPUTS) FORCE
	$(checksum)
$(FLOW)/3_place.sum: $(PLACE_INPUTS) FORCE
	$(checksum)
$(FLOW)/4_cts.sum: $(CTS_INPUTS) FORCE
	$(checksum)
$(FLOW)/5_route.sum: $(ROUTE_INPUTS) FORCE
	$(checksum)
$(FLOW)/5_eco.sum: $(ECO_INPUTS) FORCE
	$(checksum)
$(FLOW)/6_final.sum: $(FINAL_INPUTS) FORCE
	$(checksum)
$(FLOW)/final.gds.sum: $(GDS_INPUTS) FORCE
	$(checksum)

# Stages
define run_stage
	@mkdir -p $(FLOW)/logs
	$(PNR) -exit $(1) > $(FLOW)/logs/$(2).log 2>&1 || { tail -n 40 $(FLOW)/logs/$(2).log; exit 1; }
endef

$(FLOW)/1_floorplan.odb: $(FLOW)/1_floorplan.sum
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW)/2_pdn.odb: $(FLOW)/2_pdn.sum
	$(call run_stage,flow/pdn.tcl,2_pdn)

$(FLOW)/3_place.odb: $(FLOW)/3_place.sum
	$(call run_stage,flow/place.tcl,3_place)
	@cat $(FLOW)/reports/place_summary.txt

$(FLOW)/4_cts.odb: $(FLOW)/4_cts.sum
	$(call run_stage,flow/cts.tcl,4_cts)
	@cat $(FLOW)/reports/cts_summary.txt

$(FLOW)/5_route.odb: $(FLOW)/5_route.sum
	$(call run_stage,flow/route.tcl,5_route)
	@cat $(FLOW)/reports/route_summary.txt

$(FLOW)/5_eco.odb: $(FLOW)/5_eco.sum
	$(call run_stage,flow/eco.tcl,5_eco)
	@cat $(FLOW)/reports/eco_summary.txt

$(FLOW)/6_final.odb: $(FLOW)/6_final.sum
	$(call run_stage,flow/finish.tcl,6_final)
	@cat $(FLOW)/reports/final_summary.txt

# The scan chain report, DEFs and netlists come with their stage's database
$(FLOW)/scan_chains.rpt: $(FLOW)/3_place.odb
$(FLOW)/5_route.def $(FLOW)/5_route.v: $(FLOW)/5_route.odb
$(FLOW)/final.def $(FLOW)/final.v: $(FLOW)/6_final.odb

# GDS, merged by KLayout from the DEF and the kit's cell and SRAM layouts
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
$(FLOW)/final.gds: $(FLOW)/final.gds.sum
	$(PYTHON_EXE) flow/gds.py $(FLOW)/final.def $@ --tech $(PLATFORM)/sky130hd.lyt \
	  --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(FLOW)/views/$(SRAM).lef --cells $(CELL_GDS) --cells $(SRAM_KIT)/gds/$(SRAM).gds \
	  > $(FLOW)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW)/logs/gds.log; exit 1; }

# Picture, drawn by OpenROAD from the DEF
$(FLOW)/reports/htp_core_placed.png: $(FLOW)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW)/logs/picture.log; exit 1; }

# Congestion picture of the global routes, drawn by KLayout
$(FLOW)/reports/htp_core_congestion.png: $(FLOW)/5_route.odb flow/congestion_picture.py
	$(PYTHON_EXE) flow/congestion_picture.py $(FLOW)/5_route.def $(FLOW)/reports/congestion.rpt $@ \
	  --macro-lef $(FLOW)/views/$(SRAM).lef > $(FLOW)/logs/congestion_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW)/logs/congestion_picture.log; exit 1; }

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/3_place.def --netlist $(FLOW)/3_place.v \
	  --report $(FLOW)/reports/check_floorplan.txt

# The same check must fail on a macro field with one SRAM turned
check-floorplan-fails:
	@mkdir -p $(FLOW)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/macro_turned.def --only macros \
	  > $(FLOW)/check_floorplan_turned.txt 2>&1; then \
	  cat $(FLOW)/check_floorplan_turned.txt; echo "check_floorplan passed a turned macro"; exit 1; fi
	@grep "FAIL macros" $(FLOW)/check_floorplan_turned.txt
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/macro_field.def --only macros

# The capture check must fail on the placed design with one capture flop moved
# to the south-west corner of the core
check-capture-fails: $(FLOW)/3_place.odb
	@sed -E '/^ *- u_orbit\.u_ram3\.read_capture\\\[5\\\]/ s/\( [0-9]+ [0-9]+ \)/( 5520 5440 )/' \
	  $(FLOW)/3_place.def > $(FLOW)/capture_moved.def
	@if cmp -s $(FLOW)/capture_moved.def $(FLOW)/3_place.def; then echo "the bad case moved no flop"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py --def $(FLOW)/capture_moved.def --only capture \
	  > $(FLOW)/check_capture_moved.txt 2>&1; then \
	  cat $(FLOW)/check_capture_moved.txt; echo "check_floorplan passed a capture flop far from its macro"; exit 1; fi
	@grep "FAIL capture" $(FLOW)/check_capture_moved.txt

# The scan check must fail on the placed netlist with one SRAM port gate's test enable tied low
check-gates-fails: $(FLOW)/3_place.odb
	@sed -E "/sdlclkp_[0-9] .u_turn.u_ram3.u_read_gate.u_cell/,/;/ s/\.SCE\([^)]*\)/.SCE(1'b0)/" \
	  $(FLOW)/3_place.v > $(FLOW)/gate_tied.v
	@if cmp -s $(FLOW)/gate_tied.v $(FLOW)/3_place.v; then echo "the bad case tied no gate"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py --def $(FLOW)/3_place.def --netlist $(FLOW)/gate_tied.v --only scan \
	  > $(FLOW)/check_gate_tied.txt 2>&1; then \
	  cat $(FLOW)/check_gate_tied.txt; echo "check_floorplan passed a clock gate that stays shut in shift"; exit 1; fi
	@grep "FAIL scan: .* clock gates" $(FLOW)/check_gate_tied.txt

# The spare reach by cell type must fail on the placed design with the and2_2 of
# every channel group moved to the south-west corner of the core
check-spares-fails: $(FLOW)/3_place.odb
	@sed -E '/^ *- spare_ch[0-9]+_and2_2_0 / s/\( [0-9]+ [0-9]+ \)/( 5520 5440 )/' \
	  $(FLOW)/3_place.def > $(FLOW)/spares_moved.def
	@if cmp -s $(FLOW)/spares_moved.def $(FLOW)/3_place.def; then echo "the bad case moved no spare cell"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py --def $(FLOW)/spares_moved.def --only spares \
	  > $(FLOW)/check_spares_moved.txt 2>&1; then \
	  cat $(FLOW)/check_spares_moved.txt; echo "check_floorplan passed spare and2_2 cells far from their groups"; exit 1; fi
	@grep "FAIL spares: every row point within .* of a spare cell of each" $(FLOW)/check_spares_moved.txt

# Final layout and its reports against the CI's rules, less what signoff/pending lists
LAYOUT_LEFS := --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
check-layout: $(FLOW)/6_final.odb
	$(PYTHON) scripts/check_layout.py --flow $(FLOW) $(LAYOUT_LEFS) --lef $(FLOW)/views/$(SRAM).lef \
	  --report $(FLOW)/reports/check_layout.txt

# The same check must fail on a layout with an unplaced SRAM, an unrouted and a
# partly routed net, an unconstrained endpoint, an SDC line that matches
# nothing, an antenna, an unbuffered port, a slew violation and a tie cell
# beside a logic cell, and list its negative slack as pending
check-layout-fails:
	@mkdir -p $(FLOW)
	@if $(PYTHON) scripts/check_layout.py --flow tests/cases/layout_broken --pending tests/cases/layout_broken/pending \
	  $(LAYOUT_LEFS) > $(FLOW)/check_layout_broken.txt 2>&1; then \
	  cat $(FLOW)/check_layout_broken.txt; echo "check_layout passed a broken layout"; exit 1; fi
	@grep "FAIL macros" $(FLOW)/check_layout_broken.txt
	@grep "FAIL routing unrouted" $(FLOW)/check_layout_broken.txt
	@grep "FAIL routing traced" $(FLOW)/check_layout_broken.txt
	@grep "FAIL constrained shift" $(FLOW)/check_layout_broken.txt
	@grep "FAIL sdc func" $(FLOW)/check_layout_broken.txt
	@grep "FAIL antenna check_antennas" $(FLOW)/check_layout_broken.txt
	@grep "FAIL electrical port_buffers" $(FLOW)/check_layout_broken.txt
	@grep "FAIL electrical limits/func_slow" $(FLOW)/check_layout_broken.txt
	@grep "FAIL tie npc.2" $(FLOW)/check_layout_broken.txt
	@grep "PENDING slack" $(FLOW)/check_layout_broken.txt

clean-flow:
	rm -rf $(FLOW)/1_* $(FLOW)/2_* $(FLOW)/3_* $(FLOW)/4_* $(FLOW)/5_* $(FLOW)/6_* $(FLOW)/final.* $(FLOW)/logs \
	  $(FLOW)/reports $(FLOW)/views

# Hand-off views of the routed block, A0's in build/handoff with its equivalence report, and B1's in
# build/handoff/b1 (flow/b1.mk)
HANDOFF := build/handoff
.PHONY: views
views: $(HANDOFF)/htp_core.lef check-equivalence check-handoff-sdc views-b1
	cp $(EQ)/$(EQ_REPORT) $(HANDOFF)/htp_core.equivalence.rpt
	ls -l $(HANDOFF) $(HANDOFF_B1)

# Timing model at corner $(2) of the final database in folder $(1), with $(3) threads if given; the
# slow session writes the abstract and netlist too. Each timing model is written in a session of its
# own, one corner loaded.
define write_views
	FLOW_DIR=$(1) $(if $(3),FLOW_THREADS=$(3)) VIEW_CORNER=$(2) $(PNR) -exit flow/views.tcl > $(1)/logs/views_$(2).log 2>&1 \
	  || { tail -n 20 $(1)/logs/views_$(2).log; exit 1; }
endef

# Views, GDS, netlist and parasitics of the final database in folder $(1), and the modes' hand-off constraints
# at each corner, copied to folder $(2)
define copy_views
	mkdir -p $(2)
	cp $(1)/views_out/htp_core.lef $(1)/views_out/htp_core_ss_100C_1v60.lib $(1)/views_out/htp_core_ff_n40C_1v95.lib $(2)/
	cp $(1)/final.gds $(2)/htp_core.gds
	cp $(1)/final.v $(2)/htp_core.v
	cp $(1)/6_final.max.spef $(2)/htp_core.max.spef
	cp $(1)/6_final.min.spef $(2)/htp_core.min.spef
	cp $(call handoff_sdcs,$(1)) $(2)/
endef

$(FLOW)/views_out/htp_core_ss_100C_1v60.lib $(FLOW)/views_out/htp_core.lef: $(FLOW)/6_final.odb flow/views.tcl
	$(call write_views,$(FLOW),slow,)

$(FLOW)/views_out/htp_core_ff_n40C_1v95.lib: $(FLOW)/6_final.odb flow/views.tcl
	$(call write_views,$(FLOW),fast,)

$(HANDOFF)/htp_core.lef: $(FLOW)/views_out/htp_core.lef $(FLOW)/views_out/htp_core_ss_100C_1v60.lib \
    $(FLOW)/views_out/htp_core_ff_n40C_1v95.lib $(FLOW)/final.gds $(FLOW)/final.v $(FLOW)/views_out/abstract_check.txt
	$(call copy_views,$(FLOW),$(HANDOFF))

# Check of the abstract in folder $(1)/views_out against the GDS of folder $(1) (scripts/check_abstract.py): nothing
# in the PLL corner on any layer, li1 to met4 closed outside it but for a gap round each pin, met5 obstructed by the
# drawn grid alone, the outline without the corner as OVERLAP, every drawn shape obstructed or a pin. The report is
# kept only when the check passes.
KEEPOUT_SIZE := $(shell sed -n 's/^set keepout_size //p' flow/settings.tcl)
abstract_check = $(PYTHON_EXE) scripts/check_abstract.py $(1) $(2) --keepout $(KEEPOUT_SIZE) --report $(3)
define check_abstract
	$(call abstract_check,$(1)/views_out/htp_core.lef,$(1)/final.gds,$(1)/views_out/abstract_check.txt.new)
	mv $(1)/views_out/abstract_check.txt.new $(1)/views_out/abstract_check.txt
endef

.PHONY: check-abstract check-abstract-fails
check-abstract: $(FLOW)/views_out/abstract_check.txt

$(FLOW)/views_out/abstract_check.txt: $(FLOW)/views_out/htp_core.lef $(FLOW)/final.gds scripts/check_abstract.py
	$(call check_abstract,$(FLOW))

# The same check must refuse copies of A0's abstract with every layer closed over the whole block (the form of
# releases 1.0 to 1.4), with a met2 obstruction and a pin inside the corner, with met3 left open, and with a line
# that it does not know
ABSTRACT_BAD := $(FLOW)/views_out/fails
ABSTRACT_GOOD := $(FLOW)/views_out/htp_core.lef
check-abstract-fails: $(FLOW)/views_out/abstract_check.txt
	@mkdir -p $(ABSTRACT_BAD)
	@awk '/^  SIZE/ { size = $$2 " " $$4 } \
	  /^  OBS$$/ { print; skip = 1; count = split("li1 met1 met2 met3 met4 met5", layers); \
	    for (i = 1; i <= count; i++) { print "    LAYER " layers[i] " ;"; print "      RECT 0 0 " size " ;" } next } \
	  skip && /^  END$$/ { skip = 0 } !skip' $(ABSTRACT_GOOD) > $(ABSTRACT_BAD)/whole_cover.lef
	@awk '{ print } /^    LAYER met2 ;$$/ && !done { print "      RECT 100 1800 110 1810 ;"; done = 1 }' \
	  $(ABSTRACT_GOOD) > $(ABSTRACT_BAD)/corner_obstruction.lef
	@awk '/^  PIN core_clk$$/ { pin = 1 } pin && /^ *RECT / { $$2 = 100; $$4 = 100.3; print "        " $$0; pin = 0; next } \
	  { print }' $(ABSTRACT_GOOD) > $(ABSTRACT_BAD)/corner_pin.lef
	@awk '/^    LAYER / { layer = $$2 } !(layer == "met3" && /RECT/ && obs) { print } /^  OBS$$/ { obs = 1 }' \
	  $(ABSTRACT_GOOD) > $(ABSTRACT_BAD)/met3_open.lef
	@sed '/^  CLASS BLOCK ;$$/a\  DENSITY ;' $(ABSTRACT_GOOD) > $(ABSTRACT_BAD)/unknown_line.lef
	@for name in whole_cover corner_obstruction corner_pin met3_open unknown_line; do \
	  if cmp -s $(ABSTRACT_BAD)/$$name.lef $(ABSTRACT_GOOD); then echo "the bad case $$name changed nothing"; exit 1; fi; \
	  if $(call abstract_check,$(ABSTRACT_BAD)/$$name.lef,$(FLOW)/final.gds,$(ABSTRACT_BAD)/$$name.txt) > /dev/null; then \
	    cat $(ABSTRACT_BAD)/$$name.txt; echo "the abstract check passed $$name"; exit 1; fi; \
	  echo "$$name: $$(tail -n 1 $(ABSTRACT_BAD)/$$name.txt)"; \
	done
	@grep "^FAIL corner obstruction met5" $(ABSTRACT_BAD)/whole_cover.txt
	@grep "^FAIL grid met5 only" $(ABSTRACT_BAD)/whole_cover.txt
	@grep "^FAIL overlap" $(ABSTRACT_BAD)/whole_cover.txt
	@grep "^FAIL corner obstruction met2" $(ABSTRACT_BAD)/corner_obstruction.txt
	@grep "^FAIL corner pin met2" $(ABSTRACT_BAD)/corner_pin.txt
	@grep "^FAIL closed met3" $(ABSTRACT_BAD)/met3_open.txt
	@grep "cannot read .*DENSITY" $(ABSTRACT_BAD)/unknown_line.txt

include checks.mk
include flow/clock.mk
include flow/study.mk

# Clock arrival at the port interfaces' registers and at the SRAM clock pins, at both corners
.PHONY: port-clocks port-clocks-fails

port-clocks: $(FLOW)/6_final.odb
	@mkdir -p $(FLOW)/logs
	@failed=0; for corner in slow fast; do \
	  PORT_CLOCKS_CORNER=$$corner $(PNR) -exit flow/port_clocks.tcl > $(FLOW)/logs/port_clocks_$$corner.log 2>&1 || failed=1; \
	  cat $(FLOW)/reports/port_clocks_$$corner.txt || failed=1; \
	done; test $$failed = 0

# The same check must fail on a copy with one SRAM's clk1 moved back to the root clock net
PORT_CLOCKS_BAD := $(FLOW)/port_clocks_bad
port-clocks-fails: $(FLOW)/6_final.odb
	@mkdir -p $(PORT_CLOCKS_BAD)
	PORT_CLOCKS_DB=$(PORT_CLOCKS_BAD)/6_final.odb $(PNR) -exit tests/cases/sram_clock_on_root.tcl \
	  > $(PORT_CLOCKS_BAD)/copy.log 2>&1 || { tail -n 20 $(PORT_CLOCKS_BAD)/copy.log; exit 1; }
	@if PORT_CLOCKS_DB=$(PORT_CLOCKS_BAD)/6_final.odb PORT_CLOCKS_OUT=$(PORT_CLOCKS_BAD) PORT_CLOCKS_CORNER=slow \
	  $(PNR) -exit flow/port_clocks.tcl > $(PORT_CLOCKS_BAD)/check.log 2>&1; then \
	  cat $(PORT_CLOCKS_BAD)/port_clocks_slow.txt; echo "port clocks passed an SRAM clock on the root net"; exit 1; fi
	@grep "u_turn.u_ram2.u_sram/clk1 .* FAIL" $(PORT_CLOCKS_BAD)/port_clocks_slow.txt

include flow/b1.mk
include eco/b1.mk
include flow/handoff.mk
