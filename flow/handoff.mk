# Hand-off constraints: each mode's SDC at each sign-off corner with the port budgets resolved against the built
# clock tree, for A0 and B1, and their check against the project SDC
# Included after flow/b1.mk, which defines B1_FLOW and HANDOFF_B1.

HANDOFF_SDC_THREADS ?= 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow:ss_100C_1v60 fast:ff_n40C_1v95

# Hand-off SDCs and reference reports of the final database in folder $(1)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(1)/handoff_sdc/htp_core.$(mode).$(lastword $(subst :, ,$(corner))).sdc))
handoff_references = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(1)/handoff_sdc/reference/$(mode)_$(firstword $(subst :, ,$(corner))).txt))

# Both scripts time the layout in OpenROAD, as sign-off does: the final DEF, its extraction and the kit's SRAM views.
# The router's timer resolves an output delay against a reference pin otherwise, and its files missed
# sign-off's port slacks on 71 items by up to 0.073 ns.
HANDOFF_SRAM_VIEWS := $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
handoff_layout = $(1)/final.def $(1)/6_final.max.spef $(1)/6_final.min.spef

# Session of script $(2) on folder $(1) with the environment $(3), logged to $(4)
handoff_session = FLOW_DIR=$(1) FLOW_THREADS=$(HANDOFF_SDC_THREADS) HANDOFF_SRAM_LEF=$(word 1,$(HANDOFF_SRAM_VIEWS)) \
  HANDOFF_SRAM_LIB=$(word 2,$(HANDOFF_SRAM_VIEWS)) $(3) $(OPENROAD) -no_splash -threads $(HANDOFF_SDC_THREADS) -exit $(2) > $(4) 2>&1

# Every mode and corner of folder $(1): $(2) runs with mode, corner and library in shell variables
define each_handoff_sdc
	@mkdir -p $(1)/logs $(1)/handoff_sdc/reference
	@failed=0; for mode in $(HANDOFF_MODES); do for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; library=$${pair#*:}; \
	  $(2); \
	done; done; test $$failed = 0
endef

# Check of the hand-off SDC $(4) of folder $(1) in mode $(2) at corner $(3); its report is $(4:.sdc=.check.txt)
handoff_check = $(call handoff_session,$(1),flow/handoff_sdc_check.tcl,HANDOFF_SDC_MODE=$(2) HANDOFF_SDC_CORNER=$(3) \
  HANDOFF_CHECK_REFERENCE=$(1)/handoff_sdc/reference/$(2)_$(3).txt HANDOFF_CHECK_SDC=$(4),$(basename $(4)).check.log)

define write_handoff_sdcs
	$(call each_handoff_sdc,$(1),$(call handoff_session,$(1),flow/handoff_sdc.tcl,HANDOFF_SDC_MODE=$${mode} \
	  HANDOFF_SDC_CORNER=$${corner},$(1)/logs/handoff_sdc_$${mode}_$${corner}.log) \
	  || { tail -n 20 $(1)/logs/handoff_sdc_$${mode}_$${corner}.log; failed=1; }; \
	  grep "^handoff sdc .* mean " $(1)/logs/handoff_sdc_$${mode}_$${corner}.log)
endef

define write_handoff_references
	$(call each_handoff_sdc,$(1),$(call handoff_session,$(1),flow/handoff_sdc_check.tcl,HANDOFF_SDC_MODE=$${mode} \
	  HANDOFF_SDC_CORNER=$${corner} HANDOFF_CHECK_REFERENCE=$(1)/handoff_sdc/reference/$${mode}_$${corner}.txt,\
	  $(1)/logs/handoff_reference_$${mode}_$${corner}.log) \
	  || { tail -n 20 $(1)/logs/handoff_reference_$${mode}_$${corner}.log; failed=1; })
endef

# Each file is read alone in a fresh session and must match the reference's port slacks within 1 ps
define check_handoff_sdcs
	$(call each_handoff_sdc,$(1),rm -f $(1)/handoff_sdc/htp_core.$${mode}.$${library}.check.txt; \
	  $(call handoff_check,$(1),$${mode},$${corner},$(1)/handoff_sdc/htp_core.$${mode}.$${library}.sdc) || failed=1; tail -n 1 $(1)/handoff_sdc/htp_core.$${mode}.$${library}.check.txt || failed=1)
endef

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-fails handoff-sdc-b1 check-handoff-sdc-b1

# A0
handoff-sdc: $(call handoff_sdcs,$(FLOW))

# The final stage writes the extraction with the database
$(FLOW)/6_final.max.spef $(FLOW)/6_final.min.spef: $(FLOW)/6_final.odb

$(call handoff_sdcs,$(FLOW)) &: $(call handoff_layout,$(FLOW)) $(HANDOFF_SRAM_VIEWS) flow/settings.tcl flow/handoff_sdc.tcl \
    $(MODE_SDCS)
	$(call write_handoff_sdcs,$(FLOW))

$(call handoff_references,$(FLOW)) &: $(call handoff_layout,$(FLOW)) $(HANDOFF_SRAM_VIEWS) flow/settings.tcl \
    flow/handoff_sdc_check.tcl $(MODE_SDCS)
	$(call write_handoff_references,$(FLOW))

check-handoff-sdc: $(call handoff_sdcs,$(FLOW)) $(call handoff_references,$(FLOW))
	$(call check_handoff_sdcs,$(FLOW))

$(HANDOFF)/htp_core.lef: $(call handoff_sdcs,$(FLOW))

# The same check must fail on copies of the functional slow file with the west input budget 0.1 ns late, with the
# budget script sourced again, and with the output hold delays left out
HANDOFF_SDC_BAD := $(FLOW)/handoff_sdc/fails
HANDOFF_SDC_GOOD := $(FLOW)/handoff_sdc/htp_core.func.ss_100C_1v60.sdc
check-handoff-sdc-fails: $(call handoff_sdcs,$(FLOW)) $(call handoff_references,$(FLOW))
	@mkdir -p $(HANDOFF_SDC_BAD)
	@awk '/^set_input_delay .* -max .*in_valid/ { for (i = 1; i < NF; i++) if ($$i == "-max") $$(i + 1) = sprintf("%.4f", $$(i + 1) + 0.1) } 1' \
	  $(HANDOFF_SDC_GOOD) > $(HANDOFF_SDC_BAD)/input_late.sdc
	@sed '/^# Functional mode/a source /opt/signoff/sdc.tcl' $(HANDOFF_SDC_GOOD) > $(HANDOFF_SDC_BAD)/script_sourced.sdc
	@sed '/^set_output_delay .* -min /d' $(HANDOFF_SDC_GOOD) > $(HANDOFF_SDC_BAD)/output_hold_dropped.sdc
	@for name in input_late script_sourced output_hold_dropped; do \
	  if cmp -s $(HANDOFF_SDC_BAD)/$$name.sdc $(HANDOFF_SDC_GOOD); then echo "the bad case $$name changed nothing"; exit 1; fi; \
	  rm -f $(HANDOFF_SDC_BAD)/$$name.check.txt; \
	  if $(call handoff_check,$(FLOW),func,slow,$(HANDOFF_SDC_BAD)/$$name.sdc); then \
	    cat $(HANDOFF_SDC_BAD)/$$name.check.txt; echo "the hand-off SDC check passed $$name"; exit 1; fi; \
	  tail -n 1 $(HANDOFF_SDC_BAD)/$$name.check.txt; \
	done
	@grep -E "^FAIL setup from_port in_valid .* differs by -0\.(099|100)" $(HANDOFF_SDC_BAD)/input_late.check.txt
	@grep "^FAIL setup inputs_to_core_clk " $(HANDOFF_SDC_BAD)/input_late.check.txt
	@grep "^FAIL budget script named in the file" $(HANDOFF_SDC_BAD)/script_sourced.check.txt
	@grep "^FAIL load: .*sources /opt/signoff" $(HANDOFF_SDC_BAD)/script_sourced.check.txt
	@grep "^FAIL hold link_clk_to_outputs none reference " $(HANDOFF_SDC_BAD)/output_hold_dropped.check.txt
	@grep "^FAIL hold to_port out_valid none reference " $(HANDOFF_SDC_BAD)/output_hold_dropped.check.txt

# B1, from its own layout
handoff-sdc-b1: $(call handoff_sdcs,$(B1_FLOW))

$(B1_FLOW)/6_final.max.spef $(B1_FLOW)/6_final.min.spef: $(B1_FLOW)/6_final.odb

$(call handoff_sdcs,$(B1_FLOW)) &: $(call handoff_layout,$(B1_FLOW)) $(HANDOFF_SRAM_VIEWS) flow/settings.tcl \
    flow/handoff_sdc.tcl $(MODE_SDCS)
	$(call write_handoff_sdcs,$(B1_FLOW))

$(call handoff_references,$(B1_FLOW)) &: $(call handoff_layout,$(B1_FLOW)) $(HANDOFF_SRAM_VIEWS) flow/settings.tcl \
    flow/handoff_sdc_check.tcl $(MODE_SDCS)
	$(call write_handoff_references,$(B1_FLOW))

check-handoff-sdc-b1: $(call handoff_sdcs,$(B1_FLOW)) $(call handoff_references,$(B1_FLOW))
	$(call check_handoff_sdcs,$(B1_FLOW))

$(HANDOFF_B1)/htp_core.lef: $(call handoff_sdcs,$(B1_FLOW))
