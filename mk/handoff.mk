# Hand-off of both finished levels

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS := 4
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STAGE := scripts/flow_stage
HANDOFF_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_RULES := $(HANDOFF_KIT)/rcx_patterns.rules
HANDOFF_LEVELS := sqe_slice sqe_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SLICE_VIEWS := build/sqe_slice/views
# Finals of each level; a release made by an ECO takes its slice and the top's layout from there
HANDOFF_FINAL_sqe_slice := build/sqe_slice/final
HANDOFF_FINAL_sqe_top := build/sqe_top/final
HANDOFF_GDS_sqe_slice = $(HANDOFF_FINAL_sqe_slice)/6_final.gds
HANDOFF_GDS_sqe_top = $(HANDOFF_FINAL_sqe_top)/6_final.gds

.PHONY: handoff handoff-inputs $(addprefix handoff-,$(HANDOFF_LEVELS))

# Files read by every session
HANDOFF_COMMON := $(addprefix flow/scripts/,setup.tcl libraries.tcl constraints.tcl) \
	constraints/sqe_automotive.tcl constraints/sqe_crossings.tcl \
	$(addprefix build/automotive/,derate.tcl limits.tcl trunk_layers.tcl)
HANDOFF_EXTRACT := $(addprefix flow/scripts/,session.tcl corners.tcl backend_settings.tcl extract.tcl) $(HANDOFF_RULES)

# Settings of each level
# The top's sessions read the finished slice's views, as its finishing stage does.
HANDOFF_INPUTS_sqe_slice := $(HANDOFF_COMMON) flow/sqe_slice/settings.tcl constraints/sqe_slice.tcl \
	$(addprefix constraints/sqe_slice_,$(addsuffix .sdc,$(HANDOFF_MODES)))
HANDOFF_INPUTS_sqe_top := $(HANDOFF_COMMON) flow/sqe_top/settings.tcl constraints/sqe_top.tcl \
	$(addprefix constraints/sqe_top_,$(addsuffix .sdc,$(HANDOFF_MODES))) \
	$(addprefix $(HANDOFF_SLICE_VIEWS)/sqe_slice_,$(addsuffix .lib,$(HANDOFF_CORNERS)))
HANDOFF_ENV_sqe_slice := env FLOW_LEVEL=sqe_slice FLOW_BUILD=$(HANDOFF_WORK)/sqe_slice NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_ENV_sqe_top := env FLOW_LEVEL=sqe_top FLOW_BUILD=$(HANDOFF_WORK)/sqe_top NUM_CORES=$(HANDOFF_THREADS) \
	FLOW_BLOCK_VIEWS=$(HANDOFF_SLICE_VIEWS)

# Both levels, then the manifest
# Each level runs its sessions one after the other, so that only one openroad runs at a time
# even under make -j.
handoff: handoff-inputs
	@rm -f $(HANDOFF)/MANIFEST
	@$(MAKE) --no-print-directory handoff-sqe_slice
	@$(MAKE) --no-print-directory handoff-sqe_top
	@scripts/handoff_manifest --handoff $(HANDOFF) --work $(HANDOFF_WORK) --rules $(HANDOFF_RULES) \
		--slice-views $(HANDOFF_SLICE_VIEWS) $(foreach level,$(HANDOFF_LEVELS),--final $(level)=$(HANDOFF_FINAL_$(level)) \
		--final $(level).gds=$(HANDOFF_GDS_$(level)))
	@cat $(HANDOFF)/MANIFEST

# Check the finished build
# A finishing stage removes its stamp when it starts and writes it when it is done, so a
# missing stamp means the level is being rebuilt or its last finish failed.
handoff-inputs:
	@missing=""; \
	for file in $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_FINAL_$(level))/6_final.,odb odb.sha256) \
		$(HANDOFF_GDS_$(level)) $(HANDOFF_GDS_$(level)).sha256) \
		$(addprefix $(HANDOFF_SLICE_VIEWS)/sqe_slice_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
		$(addprefix build/automotive/,derate.tcl limits.tcl trunk_layers.tcl) $(HANDOFF_RULES); do \
		[ -f $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
		echo "handoff: the finished build is incomplete, missing:"; \
		for file in $$missing; do echo "  $$file"; done; \
		echo "handoff: finish both levels first (make signoff-build); handoff runs no flow stage"; \
		exit 1; \
	fi; \
	echo "handoff: finished build of $(HANDOFF_LEVELS) found"

# One level
# The finals are copied first and every session reads the copies, so that the views match
# the delivered database even if the flow writes new finals meanwhile.
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@echo "handoff: $*"
	@rm -rf $(HANDOFF)/$* $(HANDOFF_WORK)/$*/clock_trunk_report.exit
	@mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	@cp $(HANDOFF_FINAL_$*)/6_final.odb $(HANDOFF)/$*/$*.odb
	@cp $(HANDOFF_GDS_$*) $(HANDOFF)/$*/$*.gds

# Copy the netlist, or write it from the database where the finish left none
	@if [ -f $(HANDOFF_FINAL_$*)/6_final.v ]; then \
		cp $(HANDOFF_FINAL_$*)/6_final.v $(HANDOFF)/$*/$*.v; \
	else \
		echo "handoff: $(HANDOFF_FINAL_$*)/6_final.v is missing, writing the netlist from the database"; \
		$(HANDOFF_STAGE) handoff-$*-netlist --output $(HANDOFF_WORK)/$*/$*.v \
			$(addprefix --input ,$(HANDOFF)/$*/$*.odb $(HANDOFF_INPUTS_$*) flow/scripts/handoff_netlist.tcl) -- \
			$(HANDOFF_ENV_$*) FLOW_CORNER=SS FLOW_HANDOFF=$(HANDOFF_WORK)/$* FLOW_INPUT_DB=$(HANDOFF)/$*/$*.odb \
			$(HANDOFF_OPENROAD) flow/scripts/handoff_netlist.tcl && \
		cp $(HANDOFF_WORK)/$*/$*.v $(HANDOFF)/$*/$*.v; \
	fi

# Extract the parasitics with the kit's rules, in a session of their own as the flow does
	@$(HANDOFF_STAGE) handoff-$*-extract --output $(HANDOFF_WORK)/$*/$*.spef \
		$(addprefix --input ,$(HANDOFF)/$*/$*.odb $(HANDOFF_INPUTS_$*) $(HANDOFF_EXTRACT)) -- \
		$(HANDOFF_ENV_$*) FLOW_SDC=constraints/$*_func.sdc FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(HANDOFF)/$*/$*.odb \
		FLOW_SPEF=$(HANDOFF_WORK)/$*/$*.spef $(HANDOFF_OPENROAD) flow/scripts/extract.tcl

# Write the timing models and the abstract, one corner a session
	@for corner in $(HANDOFF_CORNERS); do \
		abstract=""; \
		if [ $$corner = SS ]; then abstract="--output $(HANDOFF_WORK)/$*/$*.lef"; fi; \
		$(HANDOFF_STAGE) handoff-$*-model-$$corner --output $(HANDOFF_WORK)/$*/$*_$$corner.lib $$abstract \
			--output $(HANDOFF_WORK)/$*/$*_model_$$corner.sdc \
			$(addprefix --input ,$(HANDOFF)/$*/$*.odb $(HANDOFF_WORK)/$*/$*.spef $(HANDOFF_INPUTS_$*) \
			flow/scripts/handoff_views.tcl) -- \
			$(HANDOFF_ENV_$*) FLOW_SDC=constraints/$*_func.sdc FLOW_CORNER=$$corner SIGNOFF_CORNER=$$corner \
			FLOW_HANDOFF=$(HANDOFF_WORK)/$* FLOW_INPUT_DB=$(HANDOFF)/$*/$*.odb FLOW_SPEF=$(HANDOFF_WORK)/$*/$*.spef \
			$(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl || exit 1; \
	done

# Write each mode's constraints at each corner
	@for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			$(HANDOFF_STAGE) handoff-$*-sdc-$$mode-$$corner --output $(HANDOFF_WORK)/$*/$*_$${mode}_$$corner.sdc \
				$(addprefix --input ,$(HANDOFF)/$*/$*.odb $(HANDOFF_WORK)/$*/$*.spef $(HANDOFF_INPUTS_$*) \
				flow/scripts/handoff_sdc.tcl) -- \
				$(HANDOFF_ENV_$*) FLOW_SDC=constraints/$*_$$mode.sdc FLOW_MODE=$$mode FLOW_CORNER=$$corner \
				SIGNOFF_CORNER=$$corner FLOW_HANDOFF=$(HANDOFF_WORK)/$* FLOW_INPUT_DB=$(HANDOFF)/$*/$*.odb \
				FLOW_SPEF=$(HANDOFF_WORK)/$*/$*.spef $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl || exit 1; \
		done; \
	done

# Deliver the views
	@cp $(HANDOFF_WORK)/$*/$*.spef $(HANDOFF_WORK)/$*/$*.lef $(HANDOFF)/$*/
	@cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$*/$*_$(corner).lib) \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$*/$*_$(mode)_$(corner).sdc)) \
		$(HANDOFF)/$*/

# Report the clock trunk layers
# The report exits 1 when a trunk leaves its layers; that is a finding for the manifest,
# and only its own errors stop the hand-off.
	@echo "handoff: clock trunk report of $*"
	@status=0; \
	scripts/clock_trunk_report $(HANDOFF)/$*/$*.odb > $(HANDOFF)/$*/$*_clock_trunks.txt 2>&1 || status=$$?; \
	echo $$status > $(HANDOFF_WORK)/$*/clock_trunk_report.exit; \
	tail -3 $(HANDOFF)/$*/$*_clock_trunks.txt; \
	if [ $$status -gt 1 ]; then echo "handoff: the clock trunk report of $* failed (exit $$status)"; exit 1; fi; \
	echo "handoff: clock trunk report of $* exit $$status, recorded in the manifest"; \
	echo "handoff: $* delivered to $(HANDOFF)/$*"
