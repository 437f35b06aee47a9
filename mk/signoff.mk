# Release build: both levels from the netlists to GDS, the sign-off command on each, and
# the project's own checks

SIGNOFF_RUNS := build/signoff
SIGNOFF_OWN := clock-report-slice clock-report-top clock-report-selftest trunk-report own-checks

.PHONY: signoff signoff-build signoff-slice signoff-top signoff-own supply-sources supply-sources-check

# Build everything, then judge it; every part runs, and the target fails if any part failed
signoff:
	@$(MAKE) --no-print-directory signoff-build
	@failed=""; \
	for part in signoff-slice signoff-top signoff-own; do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off, failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# The slice's tree views, the top's route beside the slice's, then the top's ECO and GDS on
# the finished slice's views
signoff-build:
	@$(MAKE) --no-print-directory automotive slice-synth top-synth
	@$(MAKE) --no-print-directory slice-place
	@$(MAKE) --no-print-directory slice-tree-views
	@$(MAKE) --no-print-directory top-place
	@$(MAKE) --no-print-directory -j 2 top-route slice-final-views
	@$(MAKE) --no-print-directory supply-sources-check
	@$(MAKE) --no-print-directory top-finish

# The sign-off command at each level, the slice first, since the top's run asks for it
signoff-slice:
	signoff run signoff/sqe_slice.toml --out $(SIGNOFF_RUNS)/sqe_slice

signoff-top:
	signoff run signoff/sqe_top.toml --out $(SIGNOFF_RUNS)/sqe_top

# The project's own checks: tree figures, trunk layers, flat timing, scan shift, reset
# from unknown states, SLVT share, and each check's bad input
signoff-own:
	@failed=""; \
	for part in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-own: pass"

# Feed points of both levels' static-drop runs, from the top's grid
# The top is fed by its bump array on M9, and the slice only where the top's via stacks
# land on its M6 straps. The tables are committed, so a grid change must regenerate them.
SUPPLY_GRID := build/sqe_top/pdn/pdn.odb
SUPPLY_SCRATCH := build/supply_sources

supply-sources:
	openroad -python -no_init -exit scripts/supply_sources.py $(SUPPLY_GRID) \
	  signoff/sqe_top.sources.toml signoff/sqe_slice.sources.toml

supply-sources-check:
	@mkdir -p $(SUPPLY_SCRATCH)
	@openroad -python -no_init -exit scripts/supply_sources.py $(SUPPLY_GRID) \
	  $(SUPPLY_SCRATCH)/sqe_top.sources.toml $(SUPPLY_SCRATCH)/sqe_slice.sources.toml | grep supply_sources:
	@for level in sqe_top sqe_slice; do \
	  if ! cmp -s $(SUPPLY_SCRATCH)/$$level.sources.toml signoff/$$level.sources.toml; then \
	    echo "supply-sources-check: signoff/$$level.sources.toml is stale; run make supply-sources"; exit 1; \
	  fi; \
	done; echo "supply-sources-check: the committed feed points match the top's grid"
