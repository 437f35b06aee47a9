# Landing checks

.PHONY: test test-function test-slice-function test-top-function test-flow test-top-early

# Run every landing check; the flow runs beside the benches
test:
	@echo "test: landing checks start"
	@$(MAKE) --no-print-directory automotive
	@$(MAKE) --no-print-directory sources
	@$(MAKE) --no-print-directory trunk-report-fixtures
	@$(MAKE) --no-print-directory -j4 test-function test-flow test-top-early repairs-before late-lists-before sweepers-before owed-before bench-12
	@echo "test: landing checks passed"

test-function: model-test test-top-function test-slice-function

# Bench, design, coverage and mutants at each level
test-top-function:
	signoff run signoff/sqe_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top

test-slice-function:
	signoff run signoff/sqe_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/slice

# The slice through global placement, its early sign-off and the floorplan check
test-flow:
	$(MAKE) --no-print-directory ci-flow

# The top's constraints on its synthesized netlist
test-top-early:
	$(MAKE) --no-print-directory early-top
