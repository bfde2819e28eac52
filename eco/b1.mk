# Revision B1: A0's sources copied to $(B1_BUILD)/src and patched there, for sign-off and the ECO stage

B1_BUILD ?= build/b1
B1_SRC := $(B1_BUILD)/src
B1_SOURCES := $(wildcard rtl/* model/* tb/*)
B1_RTL_FILES := $(addprefix $(B1_SRC)/,$(RTL_FILES))

.PHONY: b1-src b1-bench-fails

b1-src: $(B1_SRC)/patched.sum

# The copy is made again whenever the patch, design_b1.json or an A0 source changes. The patch
# must apply with no fuzz, so a change to A0's sources inside a hunk's context stops here. The
# copy's design_b1.json names the sources under $(B1_BUILD), for signoff run -D b1_build=...
$(B1_SRC)/patched.sum: eco/b1.mk eco/b1.patch eco/design_b1.json $(B1_SOURCES)
	rm -rf $(B1_SRC)
	mkdir -p $(B1_SRC)
	cp -r rtl model tb $(B1_SRC)/
	patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(B1_SRC) -i $(CURDIR)/eco/b1.patch \
	  > $(B1_BUILD)/patch.log 2>&1 || { cat $(B1_BUILD)/patch.log; exit 1; }
	sed 's#"build/b1/#"$(B1_BUILD)/#g' eco/design_b1.json > $(B1_SRC)/design_b1.json
	sha256sum $^ > $@

# B1's own runs pass on B1 and must fail on A0's RTL. Two bad copies of B1's orbit unit must fail
# too: the seeded mask set by the ungated orbit_we (design review DR-10), and the kick flag loaded
# from any header with the first-of-turn bit.
B1_FAILS := $(B1_BUILD)/fails
B1_BENCH = tb/sram_model.v tb/cells.v $(B1_SRC)/model/htp_model.sv $(B1_SRC)/tb/htp_tb.sv

define b1_run
	@$(SIM) -I$(1)/rtl -I$(B1_SRC)/model --top htp_tb $(addprefix $(1)/,$(RTL_FILES)) $(B1_BENCH) +test=$(2) \
	  > $(B1_FAILS)/$(3).log 2>&1 || true
endef

define b1_must_pass
	$(call b1_run,$(1),$(2),$(3))
	@grep -q "^BENCH PASS" $(B1_FAILS)/$(3).log || { tail -n 5 $(B1_FAILS)/$(3).log; echo "run $(2) failed on $(3)"; exit 1; }
	@echo "$(3): BENCH PASS"
endef

define b1_must_fail
	$(call b1_run,$(1),$(2),$(3))
	@grep -q "^BENCH FAIL" $(B1_FAILS)/$(3).log || { tail -n 5 $(B1_FAILS)/$(3).log; echo "run $(2) did not fail on $(3)"; exit 1; }
	@echo "$(3): $$(grep -m 1 '^ERROR' $(B1_FAILS)/$(3).log)"
endef

# Copy of B1's RTL with tests/cases/$(1).sed applied to its orbit unit, which run $(2) must fail
define b1_bad_case
	rm -rf $(B1_FAILS)/$(1)
	mkdir -p $(B1_FAILS)/$(1)
	cp -r $(B1_SRC)/rtl $(B1_FAILS)/$(1)/
	sed -i -f tests/cases/$(1).sed $(B1_FAILS)/$(1)/rtl/htp_orbit.v
	@if cmp -s $(B1_FAILS)/$(1)/rtl/htp_orbit.v $(B1_SRC)/rtl/htp_orbit.v; then echo "$(1) changed nothing"; exit 1; fi
	$(call b1_must_fail,$(B1_FAILS)/$(1),$(2),$(1))
endef

b1-bench-fails: $(B1_SRC)/patched.sum tests/cases/b1_seed_ungated.sed tests/cases/b1_kick_any_header.sed
	@mkdir -p $(B1_FAILS)
	$(call b1_must_pass,$(B1_SRC),kick,b1_kick)
	$(call b1_must_pass,$(B1_SRC),kick_after_reset,b1_kick_after_reset)
	$(call b1_must_pass,$(B1_SRC),framing,b1_framing)
	$(call b1_must_fail,.,kick,a0_kick)
	$(call b1_must_fail,.,kick_after_reset,a0_kick_after_reset)
	$(call b1_must_fail,.,framing,a0_framing)
	$(call b1_bad_case,b1_seed_ungated,kick_after_reset)
	$(call b1_bad_case,b1_kick_any_header,kick)
