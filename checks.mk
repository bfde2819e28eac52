# Checks: sign-off groups, the early constraint check on the placed layout, and the project's own scripts

SIGNOFF := signoff run signoff/htp_core.toml
SIGNOFF_FAST := lock,design,bench,mutants

.PHONY: ci signoff-fast signoff-early

# What CI runs on every landing
ci: signoff-fast place check-floorplan check-floorplan-fails signoff-early

signoff-fast:
	$(SIGNOFF) --only $(SIGNOFF_FAST)

# The constraints and taps of the placed design, before routing
signoff-early: $(FLOW)/3_place.odb
	$(SIGNOFF) --early $(FLOW)/3_place.def
