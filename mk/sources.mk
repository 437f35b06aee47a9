# Release 1.2 sources: the frozen RTL, bench, model and cases with the patches of eco/ applied

SRC := build/src
SRC_PATCHES := $(sort $(wildcard eco/status_codes/*.patch)) $(sort $(wildcard eco/repairs/*.patch)) \
	$(sort $(wildcard eco/late_lists/*.patch)) $(sort $(wildcard eco/owed_counts/*.patch))

.PHONY: sources

# Copy the frozen files, apply the patches in order and write the cases from the patched model;
# the copy is made again whenever a patch or a frozen file changes
sources:
	@key=$$(cat $(SRC_PATCHES) $$(find rtl tb model tests -type f | sort) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(SRC)/inputs.sha256 2>/dev/null)" = "$$key" ]; then \
		echo "sources: $(SRC) is up to date"; \
	else \
		rm -rf $(SRC) && mkdir -p $(SRC) && cp -r rtl tb model tests $(SRC)/ && \
		for patch in $(SRC_PATCHES); do \
			echo "sources: applying $$patch"; \
			patch -p1 --no-backup-if-mismatch -s -d $(SRC) < $$patch || exit 1; \
		done && \
		echo "sources: writing the cases from the patched model" && \
		(cd $(SRC) && $(PYTHON) model/gen_cases.py > gen_cases.log) && \
		echo $$key > $(SRC)/inputs.sha256 && echo "sources: $(SRC) written"; \
	fi
