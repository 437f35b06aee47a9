# Release 1.2 ECO: status codes in error and abort descriptors

ECO := status_codes
ECO_DIR := build/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))

.PHONY: eco-sources eco-synth

# Copy the frozen RTL, bench, model and cases, apply the patches and write the cases again
# from the patched model; the copy is made again whenever a patch or a frozen file changes
eco-sources:
	@key=$$(cat $(ECO_PATCHES) $$(find rtl tb model tests -type f | sort) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(ECO_SRC)/inputs.sha256 2>/dev/null)" = "$$key" ]; then \
		echo "eco-sources: $(ECO_SRC) is up to date"; \
	else \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model tests $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do \
			echo "eco-sources: applying $$patch"; \
			patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
		done && \
		echo "eco-sources: writing the cases from the patched model" && \
		(cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py > gen_cases.log) && \
		echo $$key > $(ECO_SRC)/inputs.sha256 && echo "eco-sources: $(ECO_SRC) written"; \
	fi

# Synthesize the patched slice with the release scripts; equivalence compares the ECO's
# final netlist with this one
ECO_SLICE := $(ECO_DIR)/sqe_slice
ECO_TOP := $(ECO_DIR)/sqe_top
ECO_LEFS := $(BACKEND_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(BACKEND_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(BACKEND_KIT)/lef/fakeram_256x64.lef

eco-synth: eco-sources
	flow/synth/synthesize sqe_slice --sources $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) --out $(ECO_SLICE)/synth

# Compare the two netlists and plan the database edit
eco-cones: eco-synth slice-synth
	@$(BACKEND_STAGE) eco-cones --output $(ECO_SLICE)/cones/plan.json --output $(ECO_SLICE)/cones/cones.txt \
		$(addprefix --input ,build/sqe_slice/synth/1_synth.v $(ECO_SLICE)/synth/1_synth.v scripts/eco_cones \
		eco/$(ECO)/changed_registers.txt $(ECO_LEFS)) -- \
		scripts/eco_cones build/sqe_slice/synth/1_synth.v $(ECO_SLICE)/synth/1_synth.v $(addprefix --lef ,$(ECO_LEFS)) \
		--registers eco/$(ECO)/changed_registers.txt --plan $(ECO_SLICE)/cones/plan.json --report $(ECO_SLICE)/cones/cones.txt
	@cat $(ECO_SLICE)/cones/cones.txt | sed -n '1,9p'

# Copy the cones into the frozen slice's final database, place and route them
ECO_SLICE_ENV := env FLOW_LEVEL=sqe_slice FLOW_BUILD=$(ECO_SLICE) FLOW_SDC=constraints/sqe_slice_func.sdc \
	NUM_CORES=$(BACKEND_THREADS) FLOW_TREE_BUILT=1
ECO_SLICE_EXTRACT = $(BACKEND_STAGE) $(1) --output $(3) \
	$(addprefix --input ,$(2) $(BACKEND_SLICE_INPUTS) flow/scripts/extract.tcl) -- \
	$(ECO_SLICE_ENV) FLOW_INPUT_DB=$(2) FLOW_SPEF=$(3) $(BACKEND_OPENROAD) flow/scripts/extract.tcl

.PHONY: eco-cones eco-slice eco-slice-finish eco-slice-views eco-top eco-trunk-report eco-clock-report

eco-slice: eco-cones
	@$(BACKEND_STAGE) eco-slice-apply --output $(ECO_SLICE)/apply/eco.odb \
		$(addprefix --input ,build/sqe_slice/final/6_final.odb $(ECO_SLICE)/cones/plan.json $(BACKEND_SLICE_INPUTS) \
		flow/scripts/eco_functional.tcl flow/scripts/eco_procs.tcl flow/scripts/scan_procs.tcl flow/scripts/trunk_procs.tcl) -- \
		$(ECO_SLICE_ENV) FLOW_INPUT_DB=build/sqe_slice/final/6_final.odb FLOW_ECO_PLAN=$(ECO_SLICE)/cones/plan.json \
		FLOW_ECO_DIR=$(ECO_SLICE)/apply $(BACKEND_ROUTE_OPENROAD) flow/scripts/eco_functional.tcl
	@$(call ECO_SLICE_EXTRACT,eco-slice-apply-extract,$(ECO_SLICE)/apply/eco.odb,$(ECO_SLICE)/apply/eco.spef)
	@$(BACKEND_STAGE) eco-slice-repair --output $(ECO_SLICE)/eco/eco.odb \
		$(addprefix --input ,$(ECO_SLICE)/apply/eco.odb $(ECO_SLICE)/apply/eco.spef $(BACKEND_SLICE_INPUTS) flow/scripts/eco.tcl \
		flow/scripts/trunk_procs.tcl scripts/clock_trunk_report) -- \
		$(ECO_SLICE_ENV) FLOW_INPUT_DB=$(ECO_SLICE)/apply/eco.odb FLOW_SPEF=$(ECO_SLICE)/apply/eco.spef \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco.tcl
	@$(BACKEND_STAGE) eco-slice-trunks --output $(ECO_SLICE)/eco/eco_trunks.odb \
		$(addprefix --input ,$(ECO_SLICE)/eco/eco.odb $(BACKEND_SLICE_INPUTS) flow/scripts/eco_trunks.tcl \
		flow/scripts/trunk_procs.tcl scripts/clock_trunk_report) -- \
		$(ECO_SLICE_ENV) FLOW_INPUT_DB=$(ECO_SLICE)/eco/eco.odb $(BACKEND_ROUTE_OPENROAD) flow/scripts/eco_trunks.tcl
	@$(call ECO_SLICE_EXTRACT,eco-slice-extract-trunks,$(ECO_SLICE)/eco/eco_trunks.odb,$(ECO_SLICE)/eco/eco_trunks.spef)
	@$(BACKEND_STAGE) eco-slice-trim --output $(ECO_SLICE)/eco/eco_trim.odb \
		$(addprefix --input ,$(ECO_SLICE)/eco/eco_trunks.odb $(ECO_SLICE)/eco/eco_trunks.spef $(BACKEND_SLICE_INPUTS) \
		flow/scripts/eco.tcl flow/scripts/trunk_procs.tcl scripts/clock_trunk_report) -- \
		$(ECO_SLICE_ENV) FLOW_MODE=trim FLOW_INPUT_DB=$(ECO_SLICE)/eco/eco_trunks.odb FLOW_SPEF=$(ECO_SLICE)/eco/eco_trunks.spef \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco.tcl
	@$(call ECO_SLICE_EXTRACT,eco-slice-extract-trim,$(ECO_SLICE)/eco/eco_trim.odb,$(ECO_SLICE)/eco/eco_trim.spef)
	@$(BACKEND_STAGE) eco-slice-shift --output $(ECO_SLICE)/eco/eco_shift.odb \
		$(addprefix --input ,$(ECO_SLICE)/eco/eco_trim.odb $(ECO_SLICE)/eco/eco_trim.spef $(BACKEND_SLICE_INPUTS) \
		constraints/sqe_slice_shift.sdc flow/scripts/eco.tcl flow/scripts/trunk_procs.tcl scripts/clock_trunk_report) -- \
		$(ECO_SLICE_ENV) FLOW_SDC=constraints/sqe_slice_shift.sdc FLOW_MODE=shift \
		FLOW_INPUT_DB=$(ECO_SLICE)/eco/eco_trim.odb FLOW_SPEF=$(ECO_SLICE)/eco/eco_trim.spef \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco.tcl

# Finish, stream and picture the ECO slice
eco-slice-finish: eco-slice
	@$(BACKEND_STAGE) eco-slice-finish --output $(ECO_SLICE)/final/6_final.odb \
		--output $(ECO_SLICE)/final/6_final.def --output $(ECO_SLICE)/final/6_final.spef \
		$(addprefix --input ,$(ECO_SLICE)/eco/eco_shift.odb $(BACKEND_SLICE_INPUTS) flow/scripts/finish.tcl) -- \
		$(ECO_SLICE_ENV) FLOW_INPUT_DB=$(ECO_SLICE)/eco/eco_shift.odb $(BACKEND_OPENROAD) flow/scripts/finish.tcl
	@$(BACKEND_STAGE) eco-slice-gds --output $(ECO_SLICE)/final/6_final.gds \
		$(addprefix --input ,$(ECO_SLICE)/final/6_final.def flow/scripts/stream_gds.sh \
		$(BACKEND_CELL_LEFS) $(BACKEND_CELL_GDS)) -- \
		flow/scripts/stream_gds.sh sqe_slice $(ECO_SLICE)/final $(BACKEND_CELL_LEFS) -- $(BACKEND_CELL_GDS)

# Views of the ECO slice for the top, one corner a session
eco-slice-views: eco-slice-finish
	@for corner in SS FF TT; do \
		$(BACKEND_STAGE) eco-slice-views-$$corner --output $(ECO_SLICE)/views/sqe_slice_$$corner.lib \
			$(addprefix --input ,$(ECO_SLICE)/final/6_final.odb $(ECO_SLICE)/final/6_final.spef \
			$(BACKEND_SLICE_INPUTS) flow/scripts/block_views.tcl) -- \
			$(ECO_SLICE_ENV) FLOW_CORNER=$$corner SIGNOFF_CORNER=$$corner \
			FLOW_VIEWS=$(ECO_SLICE)/views FLOW_SPEF=$(ECO_SLICE)/final/6_final.spef \
			FLOW_INPUT_DB=$(ECO_SLICE)/final/6_final.odb $(BACKEND_OPENROAD) flow/scripts/block_views.tcl || exit 1; \
	done
	@if ! cmp -s build/sqe_slice/views/sqe_slice.lef $(ECO_SLICE)/views/sqe_slice.lef; then \
		echo "eco-slice-views: the ECO slice's abstract differs from release 1.1's"; \
		diff build/sqe_slice/views/sqe_slice.lef $(ECO_SLICE)/views/sqe_slice.lef | head -20; exit 1; \
	fi; echo "eco-slice-views: the abstract equals release 1.1's"

# Stream the frozen top again with the ECO slice
eco-top: eco-slice-views top-finish
	@mkdir -p $(ECO_TOP)/final
	@cp build/sqe_top/final/6_final.def $(ECO_TOP)/final/6_final.def
	@$(BACKEND_STAGE) eco-top-gds --output $(ECO_TOP)/final/6_final.gds \
		$(addprefix --input ,$(ECO_TOP)/final/6_final.def flow/scripts/stream_gds.sh \
		$(BACKEND_CELL_LEFS) $(BACKEND_CELL_GDS) $(ECO_SLICE)/views/sqe_slice.lef $(ECO_SLICE)/final/6_final.gds) -- \
		flow/scripts/stream_gds.sh sqe_top $(ECO_TOP)/final $(BACKEND_CELL_LEFS) \
		$(ECO_SLICE)/views/sqe_slice.lef -- $(BACKEND_CELL_GDS) $(ECO_SLICE)/final/6_final.gds

# Own checks on the ECO finals: clock figures and trunk layers of the ECO slice, scan shift
# with chain 0's new length, four-state reset of the patched RTL, SLVT share and flat timing
# with the ECO slice
ECO_OWN := $(ECO_DIR)/own
ECO_OWN_PARTS := eco-clock-report eco-trunk-report eco-four-state eco-scan-sim eco-slvt-share eco-flat-timing

.PHONY: eco-own $(ECO_OWN_PARTS)

eco-own:
	@failed=""; \
	for part in $(ECO_OWN_PARTS); do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own: FAIL:$$failed"; exit 1; fi; \
	echo "eco-own: pass"

eco-clock-report:
	scripts/clock_report sqe_slice $(ECO_SLICE)/final/6_final.odb --spef $(ECO_SLICE)/final/6_final.spef \
		--log-dir $(ECO_SLICE)/final

eco-trunk-report:
	scripts/clock_trunk_report $(ECO_SLICE)/final/6_final.odb

eco-four-state: eco-sources
	@$(MAKE) --no-print-directory four-state OWN_DIR=$(ECO_OWN) FOUR_STATE_SOURCES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"

eco-scan-sim:
	@$(MAKE) --no-print-directory scan-sim OWN_DIR=$(ECO_OWN) OWN_SLICE_NETLIST=$(ECO_SLICE)/final/6_final.v

eco-slvt-share:
	@$(MAKE) --no-print-directory slvt-share-slice OWN_DIR=$(ECO_OWN) OWN_SLICE_NETLIST=$(ECO_SLICE)/final/6_final.v

eco-flat-timing: automotive
	@mkdir -p $(ECO_OWN)
	@set -o pipefail; scripts/flat_timing --slice-netlist $(ECO_SLICE)/final/6_final.v \
		--slice-spef $(ECO_SLICE)/final/6_final.spef --out $(ECO_OWN)/flat_timing 2>&1 | tee $(ECO_OWN)/flat_timing.log

# The disable and next-page claim race on the frozen RTL and bench
# Release 1.1 fails this case (tb/pending); release 1.2 passes it in sqe_top_eco's bench.
RACE_DIR := build/race_1_1

.PHONY: release-1.1-race

release-1.1-race:
	@mkdir -p $(RACE_DIR)
	@echo "release-1.1-race: building the frozen RTL and bench"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique --Mdir $(RACE_DIR)/obj --top-module sqe_tb -o bench \
		$(wildcard tb/models/*.v) $(sort $(wildcard rtl/*.sv)) tb/sqe_tb.sv > $(RACE_DIR)/build.log 2>&1 \
		|| { tail -20 $(RACE_DIR)/build.log; exit 1; }
	@echo "release-1.1-race: running the case claim_race"
	@$(RACE_DIR)/obj/bench +test=claim_race +period_ns=1.111 > $(RACE_DIR)/run.log 2>&1; \
	grep -E "^(ERROR|BENCH)" $(RACE_DIR)/run.log | head -5; \
	tail -1 $(RACE_DIR)/run.log | grep -q "^BENCH PASS" || { echo "release-1.1-race: FAIL"; exit 1; }
	@echo "release-1.1-race: pass"

# Hand-off views of release 1.2: the ECO slice, and the frozen top with its new layout
.PHONY: eco-handoff

eco-handoff:
	@$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff_work \
		HANDOFF_SLICE_VIEWS=$(ECO_SLICE)/views HANDOFF_FINAL_sqe_slice=$(ECO_SLICE)/final \
		HANDOFF_GDS_sqe_top=$(ECO_TOP)/final/6_final.gds
