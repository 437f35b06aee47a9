# Release build: both levels from the netlists to GDS, the sign-off command on each, and
# the project's own checks

SIGNOFF_RUNS := build/signoff
SIGNOFF_OWN := clock-report-slice clock-report-top clock-report-selftest trunk-report own-checks

.PHONY: signoff signoff-build signoff-routes signoff-slice signoff-top signoff-own supply-sources supply-sources-check

# Build everything, then judge it; every part runs, and the target fails if any part failed
# The slice's run goes beside the top's ECO, and the own checks beside the top's run, since
# the top's run asks only for the slice's. The core counts keep each pair within the machine.
signoff:
	@$(MAKE) --no-print-directory signoff-routes
	@failed=""; \
	$(MAKE) --no-print-directory top-finish & finish=$$!; \
	$(MAKE) --no-print-directory signoff-slice SIGNOFF_JOBS=6 & slice=$$!; \
	wait $$finish || failed="$$failed top-finish"; \
	wait $$slice || failed="$$failed signoff-slice"; \
	$(MAKE) --no-print-directory signoff-top SIGNOFF_JOBS=11 & top=$$!; \
	$(MAKE) --no-print-directory signoff-own & own=$$!; \
	wait $$top || failed="$$failed signoff-top"; \
	wait $$own || failed="$$failed signoff-own"; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off, failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Both levels to GDS
signoff-build: signoff-routes
	@$(MAKE) --no-print-directory top-finish

# The slice's tree views, the top's route beside the slice's ECO, GDS and views
signoff-routes:
	@$(MAKE) --no-print-directory automotive slice-synth top-synth
	@$(MAKE) --no-print-directory slice-place
	@$(MAKE) --no-print-directory slice-tree-views
	@$(MAKE) --no-print-directory top-place
	@$(MAKE) --no-print-directory -j 2 top-route slice-final-views
	@$(MAKE) --no-print-directory supply-sources-check

# The sign-off command at each level, the slice first, since the top's run asks for it
SIGNOFF_JOBS ?= $(shell nproc)

signoff-slice:
	signoff run signoff/sqe_slice.toml --out $(SIGNOFF_RUNS)/sqe_slice -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/sqe_top.toml --out $(SIGNOFF_RUNS)/sqe_top -j $(SIGNOFF_JOBS)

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
