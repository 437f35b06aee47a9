# Synthesis and constraint targets

AUTOMOTIVE_KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
AUTOMOTIVE_INPUTS = scripts/derive_automotive \
	$(sort $(wildcard $(AUTOMOTIVE_KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*)) \
	$(sort $(wildcard $(AUTOMOTIVE_KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) \
	$(AUTOMOTIVE_KIT)/lib/NLDM/fakeram_256x64.lib \
	$(AUTOMOTIVE_KIT)/lef/asap7_tech_1x_201209.lef
AUTOMOTIVE_OUTPUTS = $(addprefix build/automotive/,derate.tcl limits.tcl trunk_layers.tcl)
SLICE_CONTEXTS = 4 8 12

.PHONY: automotive slice-synth top-synth slice-contexts early-top

# Derive the automotive settings when the script or the kit changes
automotive:
	@key=$$(cat $(AUTOMOTIVE_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat build/automotive/inputs.sha256 2>/dev/null)" = "$$key" ] && ls $(AUTOMOTIVE_OUTPUTS) >/dev/null 2>&1; then \
		echo "automotive: up to date"; \
	else \
		rm -f build/automotive/inputs.sha256 && scripts/derive_automotive && echo $$key > build/automotive/inputs.sha256; \
	fi

# Synthesize each level; the script skips a run whose inputs are unchanged
slice-synth: sources
	flow/synth/synthesize sqe_slice --sources $(SRC)/rtl/*.sv

top-synth: sources
	flow/synth/synthesize sqe_top --sources $(SRC)/rtl/*.sv

# Count the slice's cells over its legal context counts
slice-contexts: sources
	@for contexts in $(SLICE_CONTEXTS); do \
		flow/synth/synthesize sqe_slice --sources $(SRC)/rtl/*.sv --param CONTEXTS=$$contexts \
			--out build/sqe_slice/synth/contexts_$$contexts || exit 1; \
	done

# Check the top's constraints on its synthesized netlist
early-top: automotive top-synth
	signoff run signoff/sqe_top.toml --early build/sqe_top/synth/1_synth.v --out build/signoff_early/top
