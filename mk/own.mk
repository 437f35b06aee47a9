# Own checks: the sign-off checks that the signoff command does not make

OWN_DIR := build/own
OWN_SLICE_NETLIST ?= build/sqe_slice/final/6_final.v
OWN_TOP_NETLIST ?= build/sqe_top/final/6_final.v
FOUR_STATE_SOURCES ?= $(SRC)/rtl/*.sv
OWN_PARTS := four-state scan-sim-slice scan-sim-top slvt-share-slice slvt-share-top flat-timing own-bad-inputs

.PHONY: own-checks four-state scan-sim scan-sim-slice scan-sim-top slvt-share slvt-share-slice slvt-share-top \
	flat-timing own-bad-inputs

# Run every own check, on through failures, and fail if any failed
own-checks:
	@failed=""; \
	for part in $(OWN_PARTS); do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: pass"

# Reset the RTL from an unknown state and in mid-traffic
four-state: sources
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; scripts/four_state_reset --sources $(FOUR_STATE_SOURCES) \
	  --out $(OWN_DIR)/four_state 2>&1 | tee $(OWN_DIR)/four_state.log

# Shift patterns through the stitched chains of each level
scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice:
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; scripts/scan_shift_sim $(OWN_SLICE_NETLIST) --out $(OWN_DIR)/scan_slice 2>&1 \
	  | tee $(OWN_DIR)/scan_slice.log

scan-sim-top:
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; scripts/scan_shift_sim $(OWN_TOP_NETLIST) $(OWN_SLICE_NETLIST) --top sqe_top \
	  --out $(OWN_DIR)/scan_top 2>&1 | tee $(OWN_DIR)/scan_top.log

# Count the SLVT cells of each level
slvt-share: slvt-share-slice slvt-share-top

slvt-share-slice:
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; scripts/slvt_share $(OWN_SLICE_NETLIST) 2>&1 | tee $(OWN_DIR)/slvt_share_slice.log

slvt-share-top:
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; scripts/slvt_share $(OWN_TOP_NETLIST) 2>&1 | tee $(OWN_DIR)/slvt_share_top.log

# Time the top and its slices flat
flat-timing: automotive
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; scripts/flat_timing --out $(OWN_DIR)/flat_timing 2>&1 | tee $(OWN_DIR)/flat_timing.log

# Show that each check fails on its bad input, and for the right reason
# The uncut twin of the scan case must pass, so that a shift check failing on every input is caught too.
own-bad-inputs: automotive
	@mkdir -p $(OWN_DIR)/bad_inputs
	@status=0; \
	expect() { \
	  name=$$1; figure=$$2; shift 2; \
	  if "$$@" > $(OWN_DIR)/bad_inputs/$$name.log 2>&1; then \
	    echo "own-bad-inputs: $$name passed its bad input"; status=1; \
	  elif ! grep -Eq "^FIGURE $$figure$$" $(OWN_DIR)/bad_inputs/$$name.log; then \
	    echo "own-bad-inputs: $$name failed, but not with FIGURE $$figure"; status=1; \
	  else \
	    echo "own-bad-inputs: $$name failed as it must: $$(grep '^FIGURE' $(OWN_DIR)/bad_inputs/$$name.log)"; \
	  fi; \
	}; \
	expect four_state 'four_state_unknown_samples [1-9][0-9]*' \
	  scripts/four_state_reset --sources tests/cases/own_four_state_gated_head.sv rtl/sqe_clock_gate.sv \
	  --out $(OWN_DIR)/bad_inputs/four_state; \
	expect scan_shift_sim 'scan_chains_ok 1' \
	  scripts/scan_shift_sim tests/cases/own_scan_chains_cut.v --out $(OWN_DIR)/bad_inputs/scan_shift_sim; \
	if scripts/scan_shift_sim tests/cases/own_scan_chains.v --out $(OWN_DIR)/bad_inputs/scan_shift_sim_uncut \
	  > $(OWN_DIR)/bad_inputs/scan_shift_sim_uncut.log 2>&1; then \
	  echo "own-bad-inputs: scan_shift_sim passed the uncut twin: $$(grep '^FIGURE' $(OWN_DIR)/bad_inputs/scan_shift_sim_uncut.log)"; \
	else \
	  echo "own-bad-inputs: scan_shift_sim failed the uncut twin"; status=1; \
	fi; \
	expect slvt_share 'slvt_share_pct 62.5' scripts/slvt_share tests/cases/own_slvt_heavy.v; \
	expect flat_timing 'flat_worst_slack_ns -0\.[0-9]+' \
	  scripts/flat_timing --top-netlist tests/cases/own_flat_top.v --slice-netlist tests/cases/own_flat_slice.v \
	  --top-spef tests/cases/own_flat_top.spef --slice-spef tests/cases/own_flat_slice.spef \
	  --out $(OWN_DIR)/bad_inputs/flat_timing; \
	expect flat_timing_unannotated 'flat_unannotated_loaded_nets 9' \
	  scripts/flat_timing --top-netlist tests/cases/own_flat_top.v --slice-netlist tests/cases/own_flat_slice.v \
	  --top-spef tests/cases/own_flat_top.spef --slice-spef tests/cases/own_flat_slice_unannotated.spef \
	  --out $(OWN_DIR)/bad_inputs/flat_timing_unannotated; \
	exit $$status
