# Tool commands, with thread counts pinned so that several jobs share the machine
PNR = laypnr -threads 8 -no_splash
SYNTH = gatesyn
SYNTH_THREADS = 8
SIM = poppy sim --threads 4
EQCHECK = eqcheck --threads 8

# Synthesis
# rtl/files.f lists the sources one a line; until it exists every rtl/*.v is read
RTL_FILES := $(if $(wildcard rtl/files.f),$(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' rtl/files.f),$(wildcard rtl/*.v))

build/synth/htp_core.v: $(RTL_FILES) $(wildcard rtl/*.vh) tools/synth.tcl constraints/func.sdc
	mkdir -p build/synth
	$(SYNTH) tools/synth.tcl $(SYNTH_THREADS) > build/synth/htp_core.log 2>&1 || { tail -n 40 build/synth/htp_core.log; exit 1; }
