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
	grep -q "^BENCH PASS" $(RACE_DIR)/run.log || { echo "release-1.1-race: FAIL"; exit 1; }
	@echo "release-1.1-race: pass"

# The repair cases on release 1.2's RTL without its repairs
# Each case must fail there, since each shows a fault of release 1.1 that eco/repairs/rtl.patch mends.
# disable, backend_reset and errors carry the same scenarios in the design's bench.
BEFORE_DIR := build/before_repairs
REPAIR_CASES := list_end link_blip doorbell_lanes disable backend_reset errors

.PHONY: repairs-before

repairs-before: sources
	@rm -rf $(BEFORE_DIR) && mkdir -p $(BEFORE_DIR) && cp -r rtl $(BEFORE_DIR)/
	@patch -p1 --no-backup-if-mismatch -s -d $(BEFORE_DIR) < eco/status_codes/rtl.patch
	@echo "repairs-before: building the bench on the RTL without the repairs"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique --Mdir $(BEFORE_DIR)/obj --top-module sqe_tb -o bench \
		$(wildcard tb/models/*.v) $(BEFORE_DIR)/rtl/*.sv $(SRC)/tb/sqe_tb.sv > $(BEFORE_DIR)/build.log 2>&1 \
		|| { tail -20 $(BEFORE_DIR)/build.log; exit 1; }
	@for name in $(REPAIR_CASES); do \
		$(BEFORE_DIR)/obj/bench +test=$$name +cases=$(SRC)/tests/cases/ +period_ns=1.111 > $(BEFORE_DIR)/$$name.log 2>&1; \
		if grep -q "^BENCH PASS" $(BEFORE_DIR)/$$name.log; then \
			echo "repairs-before: FAIL, $$name passes without the repairs"; exit 1; \
		fi; \
		if ! grep -q "^BENCH FAIL" $(BEFORE_DIR)/$$name.log; then \
			echo "repairs-before: FAIL, $$name did not finish"; tail -5 $(BEFORE_DIR)/$$name.log; exit 1; \
		fi; \
		echo "repairs-before: $$name fails without the repairs: $$(grep -m1 '^ERROR' $(BEFORE_DIR)/$$name.log)"; \
	done
	@echo "repairs-before: pass"

# The aborted-list case on release 1.2's RTL with its repairs but without the late-list mend
# It must fail there, since it shows the fault that eco/late_lists/rtl.patch mends.
# disable carries the same scenarios in the design's bench.
LATE_DIR := build/before_late_lists
LATE_CASES := late_list disable

.PHONY: late-lists-before

late-lists-before: sources
	@rm -rf $(LATE_DIR) && mkdir -p $(LATE_DIR) && cp -r rtl $(LATE_DIR)/
	@patch -p1 --no-backup-if-mismatch -s -d $(LATE_DIR) < eco/status_codes/rtl.patch
	@patch -p1 --no-backup-if-mismatch -s -d $(LATE_DIR) < eco/repairs/rtl.patch
	@echo "late-lists-before: building the bench on the RTL without the late-list mend"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique --Mdir $(LATE_DIR)/obj --top-module sqe_tb -o bench \
		$(wildcard tb/models/*.v) $(LATE_DIR)/rtl/*.sv $(SRC)/tb/sqe_tb.sv > $(LATE_DIR)/build.log 2>&1 \
		|| { tail -20 $(LATE_DIR)/build.log; exit 1; }
	@for name in $(LATE_CASES); do \
		$(LATE_DIR)/obj/bench +test=$$name +cases=$(SRC)/tests/cases/ +period_ns=1.111 > $(LATE_DIR)/$$name.log 2>&1; \
		if grep -q "^BENCH PASS" $(LATE_DIR)/$$name.log; then \
			echo "late-lists-before: FAIL, $$name passes without the late-list mend"; exit 1; \
		fi; \
		if ! grep -q "^BENCH FAIL" $(LATE_DIR)/$$name.log; then \
			echo "late-lists-before: FAIL, $$name did not finish"; tail -5 $(LATE_DIR)/$$name.log; exit 1; \
		fi; \
		echo "late-lists-before: $$name fails without the late-list mend: $$(grep -m1 '^ERROR' $(LATE_DIR)/$$name.log)"; \
	done
	@echo "late-lists-before: pass"

# The late-list cases on the RTL with the list sweepers, which the owed qwords replaced
# Each must fail there, since each shows a late write of an aborted list that the sweepers let
# through. eco/sweepers/rtl.patch is the sweeper RTL; make sources does not apply it.
SWEEPER_DIR := build/before_owed
OWED_CASES := late_list_order late_list_page_end late_list_many late_list_ahead
OWED_CASES_12 := late_list_order_12 late_list_many_12

.PHONY: sweepers-before

sweepers-before: sources
	@rm -rf $(SWEEPER_DIR) && mkdir -p $(SWEEPER_DIR) && cp -r rtl $(SWEEPER_DIR)/
	@for patch in eco/status_codes/rtl.patch eco/repairs/rtl.patch eco/sweepers/rtl.patch; do \
		patch -p1 --no-backup-if-mismatch -s -d $(SWEEPER_DIR) < $$patch || exit 1; \
	done
	@for contexts in 4 12; do \
		echo "sweepers-before: building the bench on the RTL with the list sweepers, $$contexts contexts"; \
		verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
			-DSQE_CONTEXTS=$$contexts --x-initial unique --x-assign unique --Mdir $(SWEEPER_DIR)/obj_$$contexts \
			--top-module sqe_tb -o bench $(wildcard tb/models/*.v) $(SWEEPER_DIR)/rtl/*.sv $(SRC)/tb/sqe_tb.sv \
			> $(SWEEPER_DIR)/build_$$contexts.log 2>&1 || { tail -20 $(SWEEPER_DIR)/build_$$contexts.log; exit 1; }; \
	done
	@for name in $(OWED_CASES) $(OWED_CASES_12); do \
		contexts=4; case $$name in *_12) contexts=12;; esac; \
		$(SWEEPER_DIR)/obj_$$contexts/bench +test=$$name +cases=$(SRC)/tests/cases/ +period_ns=1.111 > $(SWEEPER_DIR)/$$name.log 2>&1; \
		if grep -q "^BENCH PASS" $(SWEEPER_DIR)/$$name.log; then \
			echo "sweepers-before: FAIL, $$name passes with the list sweepers"; exit 1; \
		fi; \
		if ! grep -q "^BENCH FAIL" $(SWEEPER_DIR)/$$name.log; then \
			echo "sweepers-before: FAIL, $$name did not finish"; tail -5 $(SWEEPER_DIR)/$$name.log; exit 1; \
		fi; \
		echo "sweepers-before: $$name fails with the list sweepers: $$(grep -m1 '^ERROR' $(SWEEPER_DIR)/$$name.log)"; \
	done
	@echo "sweepers-before: pass"

# The owed-count cases on the RTL with the late-list mend but without the qword counts
# Each must fail there, since each shows a late write of an aborted list that a single owed flag per
# qword lets through. eco/owed_counts/rtl.patch is the mend.
OWED_COUNT_DIR := build/before_owed_counts
OWED_COUNT_CASES := late_list_early_page late_list_behind late_list_twice
OWED_COUNT_CASES_12 := late_list_early_page_12 late_list_behind_12 late_list_twice_12

.PHONY: owed-before

owed-before: sources
	@rm -rf $(OWED_COUNT_DIR) && mkdir -p $(OWED_COUNT_DIR) && cp -r rtl $(OWED_COUNT_DIR)/
	@for patch in eco/status_codes/rtl.patch eco/repairs/rtl.patch eco/late_lists/rtl.patch; do \
		patch -p1 --no-backup-if-mismatch -s -d $(OWED_COUNT_DIR) < $$patch || exit 1; \
	done
	@for contexts in 4 12; do \
		echo "owed-before: building the bench on the RTL without the qword counts, $$contexts contexts"; \
		verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
			-DSQE_CONTEXTS=$$contexts --x-initial unique --x-assign unique --Mdir $(OWED_COUNT_DIR)/obj_$$contexts \
			--top-module sqe_tb -o bench $(wildcard tb/models/*.v) $(OWED_COUNT_DIR)/rtl/*.sv $(SRC)/tb/sqe_tb.sv \
			> $(OWED_COUNT_DIR)/build_$$contexts.log 2>&1 || { tail -20 $(OWED_COUNT_DIR)/build_$$contexts.log; exit 1; }; \
	done
	@for name in $(OWED_COUNT_CASES) $(OWED_COUNT_CASES_12); do \
		contexts=4; case $$name in *_12) contexts=12;; esac; \
		$(OWED_COUNT_DIR)/obj_$$contexts/bench +test=$$name +cases=$(SRC)/tests/cases/ +period_ns=1.111 > $(OWED_COUNT_DIR)/$$name.log 2>&1; \
		if grep -q "^BENCH PASS" $(OWED_COUNT_DIR)/$$name.log; then \
			echo "owed-before: FAIL, $$name passes without the qword counts"; exit 1; \
		fi; \
		if ! grep -q "^BENCH FAIL" $(OWED_COUNT_DIR)/$$name.log; then \
			echo "owed-before: FAIL, $$name did not finish"; tail -5 $(OWED_COUNT_DIR)/$$name.log; exit 1; \
		fi; \
		echo "owed-before: $$name fails without the qword counts: $$(grep -m1 '^ERROR' $(OWED_COUNT_DIR)/$$name.log)"; \
	done
	@echo "owed-before: pass"

# The runs modelled at twelve contexts whose results depend on the count
# The sign-off configurations run only count-free cases at twelve contexts, since their mutants
# read the RTL at its default count.
TWELVE_DIR := build/bench_12
TWELVE_CASES := contexts_12 late_list_12 late_list_order_12 late_list_many_12 late_list_early_page_12 \
	late_list_behind_12 late_list_twice_12

.PHONY: bench-12

bench-12: sources
	@rm -rf $(TWELVE_DIR) && mkdir -p $(TWELVE_DIR)
	@echo "bench-12: building the bench at twelve contexts"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
		-DSQE_CONTEXTS=12 --x-initial unique --x-assign unique --Mdir $(TWELVE_DIR)/obj --top-module sqe_tb \
		-o bench $(wildcard tb/models/*.v) $(SRC)/rtl/*.sv $(SRC)/tb/sqe_tb.sv > $(TWELVE_DIR)/build.log 2>&1 \
		|| { tail -20 $(TWELVE_DIR)/build.log; exit 1; }
	@for name in $(TWELVE_CASES); do \
		$(TWELVE_DIR)/obj/bench +test=$$name +cases=$(SRC)/tests/cases/ +period_ns=1.111 > $(TWELVE_DIR)/$$name.log 2>&1; \
		if ! grep -q "^BENCH PASS" $(TWELVE_DIR)/$$name.log; then \
			echo "bench-12: FAIL, $$name: $$(grep -m1 -E '^(ERROR|BENCH)' $(TWELVE_DIR)/$$name.log)"; exit 1; \
		fi; \
		echo "bench-12: $$name passes"; \
	done
	@echo "bench-12: pass"
