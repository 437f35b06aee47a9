# Physical flow after synthesis

FLOW_THREADS := 4
FLOW_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
# Stages are skipped by the content of their inputs, not their dates, since build/ may come
# back from a cache.
FLOW_STAGE := scripts/flow_stage
FLOW_PYTHON := $(or $(PYTHON_EXE),python3)
FLOW_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLOW_AUTOMOTIVE := build/automotive/derate.tcl build/automotive/limits.tcl build/automotive/trunk_layers.tcl
FLOW_PICTURE_LEFS := $(addprefix --lef $(FLOW_KIT)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# Scripts read by each stage, besides the session setup
FLOW_FLOORPLAN := flow/scripts/constraints.tcl flow/scripts/scan_swap.tcl
FLOW_GLOBAL := flow/scripts/constraints.tcl flow/scripts/free_test_ports.tcl flow/scripts/global_place.tcl \
	flow/scripts/scan_procs.tcl flow/scripts/scan_stitch.tcl
FLOW_REPAIR := flow/scripts/constraints.tcl flow/scripts/free_test_ports.tcl flow/scripts/repair.tcl
FLOW_DETAIL := flow/scripts/constraints.tcl flow/scripts/free_test_ports.tcl flow/scripts/detail_place.tcl
FLOW_REPORT := flow/scripts/constraints.tcl flow/scripts/report_place.tcl
FLOW_VIEWS := flow/scripts/constraints.tcl flow/scripts/views.tcl

.PHONY: slice-floorplan slice-pdn slice-global-place slice-repair slice-place slice-report \
	slice-views slice-check top-floorplan top-pdn top-global-place top-repair top-place \
	top-report top-check flow-selftest ci-flow

# Slice
SLICE := build/sqe_slice
SLICE_NETLIST := $(SLICE)/synth/1_synth.v
SLICE_SETUP := flow/scripts/setup.tcl flow/scripts/libraries.tcl flow/sqe_slice/settings.tcl $(FLOW_AUTOMOTIVE)
SLICE_SDC := constraints/sqe_slice_func.sdc constraints/sqe_slice.tcl constraints/sqe_automotive.tcl
SLICE_ENV := env FLOW_LEVEL=sqe_slice FLOW_BUILD=$(SLICE) FLOW_SDC=constraints/sqe_slice_func.sdc \
	NUM_CORES=$(FLOW_THREADS)

slice-floorplan:
	@$(FLOW_STAGE) slice-floorplan --output $(SLICE)/floorplan/floorplan.odb \
		$(addprefix --input ,$(SLICE_NETLIST) $(SLICE_SETUP) $(SLICE_SDC) $(FLOW_FLOORPLAN) \
		flow/sqe_slice/floorplan.tcl flow/sqe_slice/pins.tcl signoff/sqe_slice.limits.toml) -- \
		$(SLICE_ENV) FLOW_NETLIST=$(SLICE_NETLIST) $(FLOW_OPENROAD) flow/sqe_slice/floorplan.tcl

slice-pdn: slice-floorplan
	@$(FLOW_STAGE) slice-pdn --output $(SLICE)/pdn/pdn.odb \
		$(addprefix --input ,$(SLICE)/floorplan/floorplan.odb $(SLICE_SETUP) flow/sqe_slice/pdn.tcl) -- \
		$(SLICE_ENV) FLOW_INPUT_DB=$(SLICE)/floorplan/floorplan.odb $(FLOW_OPENROAD) flow/sqe_slice/pdn.tcl

slice-global-place: slice-pdn
	@$(FLOW_STAGE) slice-global-place --output $(SLICE)/place/global.odb \
		$(addprefix --input ,$(SLICE)/pdn/pdn.odb $(SLICE_SETUP) $(SLICE_SDC) $(FLOW_GLOBAL) \
		flow/sqe_slice/pins.tcl) -- \
		$(SLICE_ENV) FLOW_INPUT_DB=$(SLICE)/pdn/pdn.odb $(FLOW_OPENROAD) flow/scripts/global_place.tcl

slice-repair: slice-global-place
	@$(FLOW_STAGE) slice-repair --output $(SLICE)/place/repaired.odb \
		$(addprefix --input ,$(SLICE)/place/global.odb $(SLICE_SETUP) $(SLICE_SDC) $(FLOW_REPAIR)) -- \
		$(SLICE_ENV) FLOW_INPUT_DB=$(SLICE)/place/global.odb $(FLOW_OPENROAD) flow/scripts/repair.tcl

slice-place: slice-repair
	@$(FLOW_STAGE) slice-place --output $(SLICE)/place/placed.odb \
		$(addprefix --input ,$(SLICE)/place/repaired.odb $(SLICE_SETUP) $(SLICE_SDC) $(FLOW_DETAIL)) -- \
		$(SLICE_ENV) FLOW_INPUT_DB=$(SLICE)/place/repaired.odb $(FLOW_OPENROAD) flow/scripts/detail_place.tcl

# Placed timing in both modes, and the layout picture
slice-report: slice-place
	@for mode in func shift; do \
		$(FLOW_STAGE) slice-report-$$mode --output $(SLICE)/reports/timing_$$mode.txt \
			$(addprefix --input ,$(SLICE)/place/placed.odb $(SLICE_SETUP) $(SLICE_SDC) $(FLOW_REPORT)) \
			--input constraints/sqe_slice_$$mode.sdc -- \
			$(SLICE_ENV) FLOW_SDC=constraints/sqe_slice_$$mode.sdc FLOW_MODE=$$mode \
			FLOW_INPUT_DB=$(SLICE)/place/placed.odb $(FLOW_OPENROAD) flow/scripts/report_place.tcl || exit 1; \
	done
	@$(FLOW_STAGE) slice-picture --output $(SLICE)/reports/placed.png \
		--input $(SLICE)/reports/placed.def --input scripts/layout_image -- \
		$(FLOW_PYTHON) scripts/layout_image $(SLICE)/reports/placed.def $(SLICE)/reports/placed.png \
		$(FLOW_PICTURE_LEFS) --lef $(FLOW_KIT)/lef/fakeram_256x64.lef --macro fakeram_256x64

# Early abstract and timing views of the placed slice, one corner a session
# The top is placed on the views of the slice's tree (backend.mk); these serve a first look.
slice-views: slice-place
	@for corner in SS FF TT; do \
		$(FLOW_STAGE) slice-views-$$corner --output $(SLICE)/views_placed/sqe_slice_$$corner.lib \
			$(addprefix --input ,$(SLICE)/place/placed.odb $(SLICE_SETUP) $(SLICE_SDC) $(FLOW_VIEWS)) -- \
			$(SLICE_ENV) FLOW_CORNER=$$corner FLOW_INPUT_DB=$(SLICE)/place/placed.odb \
			$(FLOW_OPENROAD) flow/scripts/views.tcl || exit 1; \
	done

slice-check:
	scripts/check_floorplan sqe_slice $(SLICE)/place/placed.odb

# Top
TOP := build/sqe_top
TOP_NETLIST := $(TOP)/synth/1_synth.v
TOP_VIEWS ?= $(SLICE)/views_tree
TOP_SETUP := flow/scripts/setup.tcl flow/scripts/libraries.tcl flow/sqe_top/settings.tcl $(FLOW_AUTOMOTIVE) \
	$(TOP_VIEWS)/sqe_slice_SS.lib
TOP_SDC := constraints/sqe_top_func.sdc constraints/sqe_top.tcl constraints/sqe_automotive.tcl
TOP_ENV := env FLOW_LEVEL=sqe_top FLOW_BUILD=$(TOP) FLOW_SDC=constraints/sqe_top_func.sdc \
	FLOW_BLOCK_VIEWS=$(TOP_VIEWS) NUM_CORES=$(FLOW_THREADS)

top-floorplan:
	@$(FLOW_STAGE) top-floorplan --output $(TOP)/floorplan/floorplan.odb \
		$(addprefix --input ,$(TOP_NETLIST) $(TOP_SETUP) $(TOP_SDC) $(FLOW_FLOORPLAN) \
		$(TOP_VIEWS)/sqe_slice.lef flow/sqe_top/floorplan.tcl flow/sqe_top/pins.tcl) -- \
		$(TOP_ENV) FLOW_NETLIST=$(TOP_NETLIST) $(FLOW_OPENROAD) flow/sqe_top/floorplan.tcl

top-pdn: top-floorplan
	@$(FLOW_STAGE) top-pdn --output $(TOP)/pdn/pdn.odb \
		$(addprefix --input ,$(TOP)/floorplan/floorplan.odb $(TOP_SETUP) flow/sqe_top/pdn.tcl) -- \
		$(TOP_ENV) FLOW_INPUT_DB=$(TOP)/floorplan/floorplan.odb $(FLOW_OPENROAD) flow/sqe_top/pdn.tcl

top-global-place: top-pdn
	@$(FLOW_STAGE) top-global-place --output $(TOP)/place/global.odb \
		$(addprefix --input ,$(TOP)/pdn/pdn.odb $(TOP_SETUP) $(TOP_SDC) $(FLOW_GLOBAL) flow/sqe_top/pins.tcl) -- \
		$(TOP_ENV) FLOW_INPUT_DB=$(TOP)/pdn/pdn.odb $(FLOW_OPENROAD) flow/scripts/global_place.tcl

top-repair: top-global-place
	@$(FLOW_STAGE) top-repair --output $(TOP)/place/repaired.odb \
		$(addprefix --input ,$(TOP)/place/global.odb $(TOP_SETUP) $(TOP_SDC) $(FLOW_REPAIR)) -- \
		$(TOP_ENV) FLOW_INPUT_DB=$(TOP)/place/global.odb $(FLOW_OPENROAD) flow/scripts/repair.tcl

top-place: top-repair
	@$(FLOW_STAGE) top-place --output $(TOP)/place/placed.odb \
		$(addprefix --input ,$(TOP)/place/repaired.odb $(TOP_SETUP) $(TOP_SDC) $(FLOW_DETAIL)) -- \
		$(TOP_ENV) FLOW_INPUT_DB=$(TOP)/place/repaired.odb $(FLOW_OPENROAD) flow/scripts/detail_place.tcl

top-report: top-place
	@for mode in func shift; do \
		$(FLOW_STAGE) top-report-$$mode --output $(TOP)/reports/timing_$$mode.txt \
			$(addprefix --input ,$(TOP)/place/placed.odb $(TOP_SETUP) $(TOP_SDC) $(FLOW_REPORT)) \
			--input constraints/sqe_top_$$mode.sdc -- \
			$(TOP_ENV) FLOW_SDC=constraints/sqe_top_$$mode.sdc FLOW_MODE=$$mode \
			FLOW_INPUT_DB=$(TOP)/place/placed.odb $(FLOW_OPENROAD) flow/scripts/report_place.tcl || exit 1; \
	done
	@$(FLOW_STAGE) top-picture --output $(TOP)/reports/placed.png \
		--input $(TOP)/reports/placed.def --input scripts/layout_image -- \
		$(FLOW_PYTHON) scripts/layout_image $(TOP)/reports/placed.def $(TOP)/reports/placed.png \
		$(FLOW_PICTURE_LEFS) --lef $(TOP_VIEWS)/sqe_slice.lef --macro sqe_slice

top-check:
	FLOW_BLOCK_VIEWS=$(TOP_VIEWS) scripts/check_floorplan sqe_top $(TOP)/place/placed.odb

# The floorplan check must fail on each bad case
flow-selftest:
	scripts/test_check_floorplan $(SLICE)/place/global.odb

# Landing checks: the slice through global placement, its early sign-off and the floorplan check
ci-flow: automotive slice-synth
	@$(MAKE) --no-print-directory slice-global-place
	signoff run signoff/sqe_slice.toml --early $(SLICE)/place/global.odb --out build/signoff_early/slice
	scripts/check_floorplan sqe_slice $(SLICE)/place/global.odb
	@$(MAKE) --no-print-directory flow-selftest
