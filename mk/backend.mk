# Physical flow from the placed database: clock trees, routing, ECO, finish and views

BACKEND_THREADS := 4
BACKEND_OPENROAD := openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
# Detailed routing takes most of the time and uses every thread it is given
BACKEND_ROUTE_THREADS := 8
BACKEND_ROUTE_OPENROAD := NUM_CORES=$(BACKEND_ROUTE_THREADS) openroad -no_init -no_splash -threads $(BACKEND_ROUTE_THREADS) -exit
BACKEND_STAGE := scripts/flow_stage
BACKEND_PYTHON := $(or $(PYTHON_EXE),python3)
BACKEND_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
BACKEND_COMMON := $(addprefix flow/scripts/,session.tcl corners.tcl constraints.tcl setup.tcl libraries.tcl \
	backend_settings.tcl clock_tree.tcl) \
	constraints/sqe_automotive.tcl build/automotive/derate.tcl build/automotive/limits.tcl \
	build/automotive/trunk_layers.tcl
BACKEND_CELL_LEFS := $(BACKEND_KIT)/lef/asap7_tech_1x_201209.lef \
	$(BACKEND_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(BACKEND_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(BACKEND_KIT)/lef/fakeram_256x64.lef
BACKEND_CELL_GDS := $(BACKEND_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(BACKEND_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: slice-cts slice-route slice-eco slice-finish slice-final-views slice-tree-views top-cts top-route top-eco top-finish \
	trunk-report trunk-report-slice trunk-report-top trunk-report-selftest trunk-report-fixtures clock-report-slice \
	clock-report-top clock-report-selftest

# Slice
BACKEND_SLICE := build/sqe_slice
BACKEND_SLICE_PLACED ?= $(BACKEND_SLICE)/place/placed.odb
BACKEND_SLICE_INPUTS := $(BACKEND_COMMON) flow/sqe_slice/settings.tcl constraints/sqe_slice_func.sdc \
	constraints/sqe_slice.tcl
BACKEND_SLICE_ENV := env FLOW_LEVEL=sqe_slice FLOW_BUILD=$(BACKEND_SLICE) FLOW_SDC=constraints/sqe_slice_func.sdc \
	NUM_CORES=$(BACKEND_THREADS)

slice-cts:
	@$(BACKEND_STAGE) slice-cts --output $(BACKEND_SLICE)/cts/cts_func.odb \
		$(addprefix --input ,$(BACKEND_SLICE_PLACED) $(BACKEND_SLICE_INPUTS) flow/scripts/cts.tcl \
		flow/scripts/macro_leaves.tcl flow/scripts/scan_procs.tcl) -- \
		$(BACKEND_SLICE_ENV) FLOW_INPUT_DB=$(BACKEND_SLICE_PLACED) $(BACKEND_OPENROAD) flow/scripts/cts.tcl
	@$(BACKEND_STAGE) slice-cts-shift --output $(BACKEND_SLICE)/cts/cts.odb \
		$(addprefix --input ,$(BACKEND_SLICE)/cts/cts_func.odb $(BACKEND_SLICE_INPUTS) constraints/sqe_slice_shift.sdc \
		flow/scripts/mode_hold.tcl) -- \
		$(BACKEND_SLICE_ENV) FLOW_SDC=constraints/sqe_slice_shift.sdc FLOW_MODE=shift FLOW_TREE_BUILT=1 \
		FLOW_INPUT_DB=$(BACKEND_SLICE)/cts/cts_func.odb FLOW_OUTPUT_DB=$(BACKEND_SLICE)/cts/cts.odb \
		$(BACKEND_OPENROAD) flow/scripts/mode_hold.tcl

slice-route: slice-cts
	@$(BACKEND_STAGE) slice-route --output $(BACKEND_SLICE)/route/routed.odb \
		$(addprefix --input ,$(BACKEND_SLICE)/cts/cts.odb $(BACKEND_SLICE_INPUTS) flow/scripts/route.tcl \
		flow/scripts/route_trunks.tcl flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_SLICE_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_SLICE)/cts/cts.odb \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/route.tcl

slice-eco: slice-route
	@$(BACKEND_STAGE) slice-extract --output $(BACKEND_SLICE)/eco/routed.spef \
		$(addprefix --input ,$(BACKEND_SLICE)/route/routed.odb $(BACKEND_SLICE_INPUTS) flow/scripts/extract.tcl) -- \
		$(BACKEND_SLICE_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_SLICE)/route/routed.odb FLOW_SPEF=$(BACKEND_SLICE)/eco/routed.spef \
		$(BACKEND_OPENROAD) flow/scripts/extract.tcl
	@$(BACKEND_STAGE) slice-eco --output $(BACKEND_SLICE)/eco/eco.odb \
		$(addprefix --input ,$(BACKEND_SLICE)/route/routed.odb $(BACKEND_SLICE)/eco/routed.spef $(BACKEND_SLICE_INPUTS) flow/scripts/eco.tcl \
		flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_SLICE_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_SLICE)/route/routed.odb FLOW_SPEF=$(BACKEND_SLICE)/eco/routed.spef \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco.tcl
	@$(BACKEND_STAGE) slice-eco-trunks --output $(BACKEND_SLICE)/eco/eco_trunks.odb \
		$(addprefix --input ,$(BACKEND_SLICE)/eco/eco.odb $(BACKEND_SLICE_INPUTS) flow/scripts/eco_trunks.tcl \
		flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_SLICE_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_SLICE)/eco/eco.odb \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco_trunks.tcl
	@$(BACKEND_STAGE) slice-extract-trunks --output $(BACKEND_SLICE)/eco/eco_trunks.spef \
		$(addprefix --input ,$(BACKEND_SLICE)/eco/eco_trunks.odb $(BACKEND_SLICE_INPUTS) flow/scripts/extract.tcl) -- \
		$(BACKEND_SLICE_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_SLICE)/eco/eco_trunks.odb FLOW_SPEF=$(BACKEND_SLICE)/eco/eco_trunks.spef \
		$(BACKEND_OPENROAD) flow/scripts/extract.tcl
	@$(BACKEND_STAGE) slice-eco-shift --output $(BACKEND_SLICE)/eco/eco_shift.odb \
		$(addprefix --input ,$(BACKEND_SLICE)/eco/eco_trunks.odb $(BACKEND_SLICE)/eco/eco_trunks.spef $(BACKEND_SLICE_INPUTS) \
		constraints/sqe_slice_shift.sdc flow/scripts/eco.tcl flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_SLICE_ENV) FLOW_SDC=constraints/sqe_slice_shift.sdc FLOW_MODE=shift FLOW_TREE_BUILT=1 \
		FLOW_INPUT_DB=$(BACKEND_SLICE)/eco/eco_trunks.odb FLOW_SPEF=$(BACKEND_SLICE)/eco/eco_trunks.spef \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco.tcl
	@$(BACKEND_STAGE) slice-extract-shift --output $(BACKEND_SLICE)/eco/eco_shift.spef \
		$(addprefix --input ,$(BACKEND_SLICE)/eco/eco_shift.odb $(BACKEND_SLICE_INPUTS) flow/scripts/extract.tcl) -- \
		$(BACKEND_SLICE_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_SLICE)/eco/eco_shift.odb FLOW_SPEF=$(BACKEND_SLICE)/eco/eco_shift.spef \
		$(BACKEND_OPENROAD) flow/scripts/extract.tcl
	@$(BACKEND_STAGE) slice-eco-trim --output $(BACKEND_SLICE)/eco/eco_trim.odb \
		$(addprefix --input ,$(BACKEND_SLICE)/eco/eco_shift.odb $(BACKEND_SLICE)/eco/eco_shift.spef $(BACKEND_SLICE_INPUTS) flow/scripts/eco.tcl \
		flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_SLICE_ENV) FLOW_MODE=trim FLOW_TREE_BUILT=1 \
		FLOW_INPUT_DB=$(BACKEND_SLICE)/eco/eco_shift.odb FLOW_SPEF=$(BACKEND_SLICE)/eco/eco_shift.spef \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco.tcl
	@$(BACKEND_STAGE) slice-extract-trim --output $(BACKEND_SLICE)/eco/eco_trim.spef \
		$(addprefix --input ,$(BACKEND_SLICE)/eco/eco_trim.odb $(BACKEND_SLICE_INPUTS) flow/scripts/extract.tcl) -- \
		$(BACKEND_SLICE_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_SLICE)/eco/eco_trim.odb FLOW_SPEF=$(BACKEND_SLICE)/eco/eco_trim.spef \
		$(BACKEND_OPENROAD) flow/scripts/extract.tcl
	@$(BACKEND_STAGE) slice-eco-touch --output $(BACKEND_SLICE)/eco/eco_touch.odb \
		$(addprefix --input ,$(BACKEND_SLICE)/eco/eco_trim.odb $(BACKEND_SLICE)/eco/eco_trim.spef $(BACKEND_SLICE_INPUTS) flow/scripts/eco.tcl \
		flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_SLICE_ENV) FLOW_MODE=touch FLOW_TREE_BUILT=1 \
		FLOW_INPUT_DB=$(BACKEND_SLICE)/eco/eco_trim.odb FLOW_SPEF=$(BACKEND_SLICE)/eco/eco_trim.spef \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco.tcl

slice-finish: slice-eco
	@$(BACKEND_STAGE) slice-finish --output $(BACKEND_SLICE)/final/6_final.odb \
		--output $(BACKEND_SLICE)/final/6_final.def --output $(BACKEND_SLICE)/final/6_final.spef \
		$(addprefix --input ,$(BACKEND_SLICE)/eco/eco_touch.odb $(BACKEND_SLICE_INPUTS) flow/scripts/finish.tcl) -- \
		$(BACKEND_SLICE_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_SLICE)/eco/eco_touch.odb \
		$(BACKEND_OPENROAD) flow/scripts/finish.tcl
	@$(BACKEND_STAGE) slice-gds --output $(BACKEND_SLICE)/final/6_final.gds \
		$(addprefix --input ,$(BACKEND_SLICE)/final/6_final.def flow/scripts/stream_gds.sh \
		$(BACKEND_CELL_LEFS) $(BACKEND_CELL_GDS)) -- \
		flow/scripts/stream_gds.sh sqe_slice $(BACKEND_SLICE)/final $(BACKEND_CELL_LEFS) -- $(BACKEND_CELL_GDS)
	@$(BACKEND_STAGE) slice-picture --output $(BACKEND_SLICE)/final/6_final.png \
		$(addprefix --input ,$(BACKEND_SLICE)/final/6_final.gds flow/scripts/layout_png.py $(BACKEND_CELL_LEFS)) -- \
		$(BACKEND_PYTHON) flow/scripts/layout_png.py $(BACKEND_SLICE)/final/6_final.gds \
		$(BACKEND_SLICE)/final/6_final.png --layers $(BACKEND_KIT)/KLayout/asap7.lyp $(addprefix --lef ,$(BACKEND_CELL_LEFS))

# Views of the finished slice for the top, one corner a session
slice-final-views: slice-finish
	@for corner in SS FF TT; do \
		$(BACKEND_STAGE) slice-final-views-$$corner --output $(BACKEND_SLICE)/views/sqe_slice_$$corner.lib \
			$(addprefix --input ,$(BACKEND_SLICE)/final/6_final.odb $(BACKEND_SLICE)/final/6_final.spef \
			$(BACKEND_SLICE_INPUTS) flow/scripts/block_views.tcl) -- \
			$(BACKEND_SLICE_ENV) FLOW_CORNER=$$corner SIGNOFF_CORNER=$$corner FLOW_TREE_BUILT=1 \
			FLOW_VIEWS=$(BACKEND_SLICE)/views FLOW_SPEF=$(BACKEND_SLICE)/final/6_final.spef \
			FLOW_INPUT_DB=$(BACKEND_SLICE)/final/6_final.odb $(BACKEND_OPENROAD) flow/scripts/block_views.tcl || exit 1; \
	done

# Views of the slice once its tree is built, on which the top is floorplanned and placed
# The top's own tree and everything after it read the finished slice's views.
slice-tree-views: slice-cts
	@for corner in SS FF TT; do \
		$(BACKEND_STAGE) slice-tree-views-$$corner --output $(BACKEND_SLICE)/views_tree/sqe_slice_$$corner.lib \
			$(addprefix --input ,$(BACKEND_SLICE)/cts/cts.odb $(BACKEND_SLICE_INPUTS) flow/scripts/block_views.tcl) -- \
			$(BACKEND_SLICE_ENV) FLOW_CORNER=$$corner SIGNOFF_CORNER=$$corner FLOW_TREE_BUILT=1 \
			FLOW_VIEWS=$(BACKEND_SLICE)/views_tree \
			FLOW_INPUT_DB=$(BACKEND_SLICE)/cts/cts.odb $(BACKEND_OPENROAD) flow/scripts/block_views.tcl || exit 1; \
	done

clock-report-slice:
	scripts/clock_report sqe_slice $(BACKEND_SLICE)/final/6_final.odb --spef $(BACKEND_SLICE)/final/6_final.spef \
		--log-dir $(BACKEND_SLICE)/final

# Top
BACKEND_TOP ?= build/sqe_top
BACKEND_TOP_PLACED ?= $(BACKEND_TOP)/place/placed.odb
# The top's tree and route read the slice's tree views, so that both levels route at the
# same time; its ECO and finish read the finished slice's views, so that the ECO repairs
# what the slice's routing changed.
BACKEND_TOP_VIEW_DIR ?= $(BACKEND_SLICE)/views_tree
BACKEND_TOP_FINAL_VIEW_DIR ?= $(BACKEND_SLICE)/views
BACKEND_TOP_COMMON := $(BACKEND_COMMON) flow/sqe_top/settings.tcl constraints/sqe_top_func.sdc constraints/sqe_top.tcl
BACKEND_TOP_INPUTS := $(BACKEND_TOP_COMMON) $(addprefix $(BACKEND_TOP_VIEW_DIR)/,sqe_slice.lef sqe_slice_SS.lib sqe_slice_FF.lib)
BACKEND_TOP_FINAL_INPUTS := $(BACKEND_TOP_COMMON) \
	$(addprefix $(BACKEND_TOP_FINAL_VIEW_DIR)/,sqe_slice.lef sqe_slice_SS.lib sqe_slice_FF.lib)
BACKEND_TOP_BASE_ENV := env FLOW_LEVEL=sqe_top FLOW_BUILD=$(BACKEND_TOP) FLOW_SDC=constraints/sqe_top_func.sdc \
	NUM_CORES=$(BACKEND_THREADS)
BACKEND_TOP_ENV := $(BACKEND_TOP_BASE_ENV) FLOW_BLOCK_VIEWS=$(BACKEND_TOP_VIEW_DIR)
BACKEND_TOP_FINAL_ENV := $(BACKEND_TOP_BASE_ENV) FLOW_BLOCK_VIEWS=$(BACKEND_TOP_FINAL_VIEW_DIR)

top-cts:
	@$(BACKEND_STAGE) top-cts --output $(BACKEND_TOP)/cts/cts_func.odb \
		$(addprefix --input ,$(BACKEND_TOP_PLACED) $(BACKEND_TOP_INPUTS) flow/scripts/cts.tcl \
		flow/scripts/macro_leaves.tcl flow/scripts/top_trunk.tcl flow/scripts/scan_procs.tcl) -- \
		$(BACKEND_TOP_ENV) FLOW_INPUT_DB=$(BACKEND_TOP_PLACED) $(BACKEND_OPENROAD) flow/scripts/cts.tcl
	@$(BACKEND_STAGE) top-cts-shift --output $(BACKEND_TOP)/cts/cts.odb \
		$(addprefix --input ,$(BACKEND_TOP)/cts/cts_func.odb $(BACKEND_TOP_INPUTS) constraints/sqe_top_shift.sdc \
		flow/scripts/mode_hold.tcl) -- \
		$(BACKEND_TOP_ENV) FLOW_SDC=constraints/sqe_top_shift.sdc FLOW_MODE=shift FLOW_TREE_BUILT=1 \
		FLOW_INPUT_DB=$(BACKEND_TOP)/cts/cts_func.odb FLOW_OUTPUT_DB=$(BACKEND_TOP)/cts/cts.odb \
		$(BACKEND_OPENROAD) flow/scripts/mode_hold.tcl

top-route: top-cts
	@$(BACKEND_STAGE) top-route --output $(BACKEND_TOP)/route/routed.odb \
		$(addprefix --input ,$(BACKEND_TOP)/cts/cts.odb $(BACKEND_TOP_INPUTS) flow/scripts/route.tcl \
		flow/scripts/route_trunks.tcl flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_TOP_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_TOP)/cts/cts.odb \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/route.tcl

top-eco: top-route
	@$(BACKEND_STAGE) top-extract --output $(BACKEND_TOP)/eco/routed.spef \
		$(addprefix --input ,$(BACKEND_TOP)/route/routed.odb $(BACKEND_TOP_FINAL_INPUTS) flow/scripts/extract.tcl) -- \
		$(BACKEND_TOP_FINAL_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_TOP)/route/routed.odb FLOW_SPEF=$(BACKEND_TOP)/eco/routed.spef \
		$(BACKEND_OPENROAD) flow/scripts/extract.tcl
	@$(BACKEND_STAGE) top-eco --output $(BACKEND_TOP)/eco/eco.odb \
		$(addprefix --input ,$(BACKEND_TOP)/route/routed.odb $(BACKEND_TOP)/eco/routed.spef $(BACKEND_TOP_FINAL_INPUTS) flow/scripts/eco.tcl \
		flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_TOP_FINAL_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_TOP)/route/routed.odb FLOW_SPEF=$(BACKEND_TOP)/eco/routed.spef \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco.tcl
	@$(BACKEND_STAGE) top-eco-trunks --output $(BACKEND_TOP)/eco/eco_trunks.odb \
		$(addprefix --input ,$(BACKEND_TOP)/eco/eco.odb $(BACKEND_TOP_FINAL_INPUTS) flow/scripts/eco_trunks.tcl \
		flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_TOP_FINAL_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_TOP)/eco/eco.odb \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco_trunks.tcl
	@$(BACKEND_STAGE) top-extract-trunks --output $(BACKEND_TOP)/eco/eco_trunks.spef \
		$(addprefix --input ,$(BACKEND_TOP)/eco/eco_trunks.odb $(BACKEND_TOP_FINAL_INPUTS) flow/scripts/extract.tcl) -- \
		$(BACKEND_TOP_FINAL_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_TOP)/eco/eco_trunks.odb FLOW_SPEF=$(BACKEND_TOP)/eco/eco_trunks.spef \
		$(BACKEND_OPENROAD) flow/scripts/extract.tcl
	@$(BACKEND_STAGE) top-eco-shift --output $(BACKEND_TOP)/eco/eco_shift.odb \
		$(addprefix --input ,$(BACKEND_TOP)/eco/eco_trunks.odb $(BACKEND_TOP)/eco/eco_trunks.spef $(BACKEND_TOP_FINAL_INPUTS) \
		constraints/sqe_top_shift.sdc flow/scripts/eco.tcl flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_TOP_FINAL_ENV) FLOW_SDC=constraints/sqe_top_shift.sdc FLOW_MODE=shift FLOW_TREE_BUILT=1 \
		FLOW_INPUT_DB=$(BACKEND_TOP)/eco/eco_trunks.odb FLOW_SPEF=$(BACKEND_TOP)/eco/eco_trunks.spef \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco.tcl
	@$(BACKEND_STAGE) top-extract-shift --output $(BACKEND_TOP)/eco/eco_shift.spef \
		$(addprefix --input ,$(BACKEND_TOP)/eco/eco_shift.odb $(BACKEND_TOP_FINAL_INPUTS) flow/scripts/extract.tcl) -- \
		$(BACKEND_TOP_FINAL_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_TOP)/eco/eco_shift.odb FLOW_SPEF=$(BACKEND_TOP)/eco/eco_shift.spef \
		$(BACKEND_OPENROAD) flow/scripts/extract.tcl
	@$(BACKEND_STAGE) top-eco-trim --output $(BACKEND_TOP)/eco/eco_trim.odb \
		$(addprefix --input ,$(BACKEND_TOP)/eco/eco_shift.odb $(BACKEND_TOP)/eco/eco_shift.spef $(BACKEND_TOP_FINAL_INPUTS) flow/scripts/eco.tcl \
		flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_TOP_FINAL_ENV) FLOW_MODE=trim FLOW_TREE_BUILT=1 \
		FLOW_INPUT_DB=$(BACKEND_TOP)/eco/eco_shift.odb FLOW_SPEF=$(BACKEND_TOP)/eco/eco_shift.spef \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco.tcl
	@$(BACKEND_STAGE) top-extract-trim --output $(BACKEND_TOP)/eco/eco_trim.spef \
		$(addprefix --input ,$(BACKEND_TOP)/eco/eco_trim.odb $(BACKEND_TOP_FINAL_INPUTS) flow/scripts/extract.tcl) -- \
		$(BACKEND_TOP_FINAL_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_TOP)/eco/eco_trim.odb FLOW_SPEF=$(BACKEND_TOP)/eco/eco_trim.spef \
		$(BACKEND_OPENROAD) flow/scripts/extract.tcl
	@$(BACKEND_STAGE) top-eco-touch --output $(BACKEND_TOP)/eco/eco_touch.odb \
		$(addprefix --input ,$(BACKEND_TOP)/eco/eco_trim.odb $(BACKEND_TOP)/eco/eco_trim.spef $(BACKEND_TOP_FINAL_INPUTS) flow/scripts/eco.tcl \
		flow/scripts/trunk_procs.tcl flow/scripts/trunk_offenders) -- \
		$(BACKEND_TOP_FINAL_ENV) FLOW_MODE=touch FLOW_TREE_BUILT=1 \
		FLOW_INPUT_DB=$(BACKEND_TOP)/eco/eco_trim.odb FLOW_SPEF=$(BACKEND_TOP)/eco/eco_trim.spef \
		$(BACKEND_ROUTE_OPENROAD) flow/scripts/eco.tcl

top-finish: top-eco
	@$(BACKEND_STAGE) top-finish --output $(BACKEND_TOP)/final/6_final.odb \
		--output $(BACKEND_TOP)/final/6_final.def --output $(BACKEND_TOP)/final/6_final.spef \
		$(addprefix --input ,$(BACKEND_TOP)/eco/eco_touch.odb $(BACKEND_TOP_FINAL_INPUTS) flow/scripts/finish.tcl) -- \
		$(BACKEND_TOP_FINAL_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT_DB=$(BACKEND_TOP)/eco/eco_touch.odb \
		$(BACKEND_OPENROAD) flow/scripts/finish.tcl
	@$(BACKEND_STAGE) top-gds --output $(BACKEND_TOP)/final/6_final.gds \
		$(addprefix --input ,$(BACKEND_TOP)/final/6_final.def flow/scripts/stream_gds.sh \
		$(BACKEND_CELL_LEFS) $(BACKEND_CELL_GDS) $(BACKEND_SLICE)/views/sqe_slice.lef \
		$(BACKEND_SLICE)/final/6_final.gds) -- \
		flow/scripts/stream_gds.sh sqe_top $(BACKEND_TOP)/final $(BACKEND_CELL_LEFS) \
		$(BACKEND_SLICE)/views/sqe_slice.lef -- $(BACKEND_CELL_GDS) $(BACKEND_SLICE)/final/6_final.gds
	@$(BACKEND_STAGE) top-picture --output $(BACKEND_TOP)/final/6_final.png \
		$(addprefix --input ,$(BACKEND_TOP)/final/6_final.gds flow/scripts/layout_png.py $(BACKEND_CELL_LEFS)) -- \
		$(BACKEND_PYTHON) flow/scripts/layout_png.py $(BACKEND_TOP)/final/6_final.gds \
		$(BACKEND_TOP)/final/6_final.png --layers $(BACKEND_KIT)/KLayout/asap7.lyp $(addprefix --lef ,$(BACKEND_CELL_LEFS))

clock-report-top:
	scripts/clock_report sqe_top $(BACKEND_TOP)/final/6_final.odb --spef $(BACKEND_TOP)/final/6_final.spef \
		--log-dir $(BACKEND_TOP)/final

# A slow clock leaf must fail the report
# The slice's extracted parasitics still fit the swapped cell, whose pins and net are unchanged.
BACKEND_CLOCK_SELFTEST ?= build/backend_scratch/clock_selftest

clock-report-selftest:
	@mkdir -p $(BACKEND_CLOCK_SELFTEST)
	@echo "clock-report-selftest: slowing one clock leaf of $(BACKEND_SLICE)/final/6_final.odb"
	@openroad -python -no_init -exit tests/cases/clock_slow_leaf.py $(BACKEND_SLICE)/final/6_final.odb \
		$(BACKEND_CLOCK_SELFTEST)/slow_leaf.odb > $(BACKEND_CLOCK_SELFTEST)/swap.txt 2>&1 || \
		{ tail -5 $(BACKEND_CLOCK_SELFTEST)/swap.txt; exit 1; }
	@net=$$(sed -n 's/^clock_slow_leaf: \([^ ]*\) slowed.*/\1/p' $(BACKEND_CLOCK_SELFTEST)/swap.txt); \
	grep "^clock_slow_leaf: .* slowed" $(BACKEND_CLOCK_SELFTEST)/swap.txt; \
	echo "clock-report-selftest: timing the slowed slice at SS"; \
	scripts/clock_report sqe_slice $(BACKEND_CLOCK_SELFTEST)/slow_leaf.odb --spef $(BACKEND_SLICE)/final/6_final.spef \
		--corners SS --log-dir $(BACKEND_CLOCK_SELFTEST) > $(BACKEND_CLOCK_SELFTEST)/report.txt 2>&1; \
	status=$$?; \
	grep -F "  $$net " $(BACKEND_CLOCK_SELFTEST)/report.txt; grep "^FIGURE clock_slew" $(BACKEND_CLOCK_SELFTEST)/report.txt; \
	if [ -z "$$net" ] || [ $$status -ne 1 ] || ! grep -qF "  $$net " $(BACKEND_CLOCK_SELFTEST)/report.txt \
		|| ! grep -Eq "^FIGURE clock_slew_over_limit [1-9][0-9]*$$" $(BACKEND_CLOCK_SELFTEST)/report.txt; then \
		echo "clock-report-selftest: FAIL, the report did not flag the slowed leaf (exit $$status)"; exit 1; \
	fi; \
	echo "clock-report-selftest: the report failed on the slowed leaf, as it must"

# Clock trunk layers of both finished levels, and the report's own failure case
# Every part runs, so that a level's miss does not hide the bad-input test; the target fails
# if any part failed
trunk-report:
	@failed=""; \
	for part in trunk-report-slice trunk-report-top trunk-report-selftest; do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "trunk-report: FAIL:$$failed"; exit 1; fi; \
	echo "trunk-report: pass"

trunk-report-slice:
	scripts/clock_trunk_report $(BACKEND_SLICE)/final/6_final.odb

trunk-report-top:
	scripts/clock_trunk_report $(BACKEND_TOP)/final/6_final.odb

# A trunk moved to M3 must fail the report
BACKEND_SELFTEST := build/backend_scratch/trunk_selftest

trunk-report-selftest:
	@mkdir -p $(BACKEND_SELFTEST)
	@openroad -python -no_init -exit tests/cases/clock_trunk_on_m3.py $(BACKEND_SLICE)/final/6_final.odb \
		$(BACKEND_SELFTEST)/trunk_on_m3.odb > $(BACKEND_SELFTEST)/reroute.txt 2>&1 || \
		{ tail -5 $(BACKEND_SELFTEST)/reroute.txt; exit 1; }
	@net=$$(sed -n 's/^clock_trunk_on_m3: \([^ ]*\) rerouted.*/\1/p' $(BACKEND_SELFTEST)/reroute.txt); \
	echo "trunk-report-selftest: $$net moved to M3"; \
	scripts/clock_trunk_report $(BACKEND_SELFTEST)/trunk_on_m3.odb > $(BACKEND_SELFTEST)/report.txt 2>&1; \
	status=$$?; \
	grep -A2 " $$net " $(BACKEND_SELFTEST)/report.txt; tail -2 $(BACKEND_SELFTEST)/report.txt; \
	if [ -z "$$net" ] || [ $$status -ne 1 ] || ! grep -q " $$net .* outside" $(BACKEND_SELFTEST)/report.txt \
		|| ! grep -q "wire on M3" $(BACKEND_SELFTEST)/report.txt; then \
		echo "trunk-report-selftest: FAIL, the report did not flag the trunk on M3 (exit $$status)"; exit 1; \
	fi; \
	echo "trunk-report-selftest: the report failed on the trunk moved to M3, as it must"

# Small databases drawn from the kit: the good one must pass, and each bad one must fail
# with its planted wire listed as outside
# The fixtures are drawn with M5-M6 trunks, so the report is given those layers rather than
# a level's.
BACKEND_FIXTURES ?= build/backend_scratch/trunk_fixtures
BACKEND_FIXTURE_BAD := hop m4 jog
BACKEND_FIXTURE_REPORT := scripts/clock_trunk_report --layers M5,M6 --clocks core_clk

trunk-report-fixtures:
	@mkdir -p $(BACKEND_FIXTURES)
	@for variant in good $(BACKEND_FIXTURE_BAD); do \
	  out=$(BACKEND_FIXTURES)/$$variant; \
	  openroad -python -no_init -exit tests/cases/clock_trunk_fixture.py $$variant $$out.odb > $$out.build.txt 2>&1; \
	  if [ $$? -ne 0 ] || ! grep -q "^clock_trunk_fixture: wrote" $$out.build.txt; then \
	    tail -5 $$out.build.txt; echo "trunk-report-fixtures: FAIL, the $$variant fixture was not built"; exit 1; \
	  fi; \
	  planted=$$(sed -n 's/^clock_trunk_fixture: planted \(wire on .*)\) in .*/\1/p' $$out.build.txt); \
	  echo "trunk-report-fixtures: $$variant fixture built$${planted:+, planted $$planted}"; \
	  $(BACKEND_FIXTURE_REPORT) $$out.odb > $$out.report.txt 2>&1; \
	  status=$$?; \
	  grep -E "^  trunk |^      |^clock_trunk_report: " $$out.report.txt; \
	  if [ $$variant = good ]; then \
	    if [ $$status -ne 0 ] || ! grep -q "^clock_trunk_report: PASS$$" $$out.report.txt; then \
	      echo "trunk-report-fixtures: FAIL, the report did not pass the good fixture (exit $$status)"; exit 1; \
	    fi; \
	    echo "trunk-report-fixtures: the good fixture passed, as it must"; \
	  else \
	    if [ -z "$$planted" ] || [ $$status -ne 1 ] || ! grep -qF "      $$planted, " $$out.report.txt \
	      || ! grep -q "^clock_trunk_report: FAIL$$" $$out.report.txt; then \
	      echo "trunk-report-fixtures: FAIL, the report did not flag the $$variant fixture's wire (exit $$status)"; exit 1; \
	    fi; \
	    echo "trunk-report-fixtures: the $$variant fixture failed with its wire outside, as it must"; \
	  fi; \
	done
