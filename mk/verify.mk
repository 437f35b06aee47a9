# Verification targets

PYTHON ?= python3

.PHONY: cases model-test bench bench-slice

cases:
	$(PYTHON) model/gen_cases.py

# The patched model's tests; the release 1.1 cases are the reference of its comparison
model-test: sources
	SQE_RELEASE_CASES=tests/cases $(PYTHON) -m unittest discover -s $(SRC)/tests -v

bench:
	signoff run signoff/sqe_top.toml --only design,bench --out build/bench/top

bench-slice:
	signoff run signoff/sqe_slice.toml --only design,bench --out build/bench/slice

# The disable and next-page claim race on the frozen RTL and bench
# Release 1.1 fails this case (tb/pending); release 1.2 passes it in sqe_top's bench.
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
