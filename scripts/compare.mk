# Build comparison

COMPARE_A ?= build
COMPARE_B ?=
COMPARE_OUT ?= build/compare/compare.rst
COMPARE_DEF_SECTIONS ?= 1

.PHONY: compare-builds

# Compare the stage outputs and flow figures of two clones' build folders
# The script exits 1 when a file differs and 2 when it cannot read an input, but make reports either as its own 2.
compare-builds:
	@test -n "$(COMPARE_B)" || { echo "compare-builds: set COMPARE_B to the build folder of the other clone" >&2; exit 2; }
	@mkdir -p $(dir $(COMPARE_OUT))
	python3 scripts/compare_builds.py $(if $(COMPARE_DEF_SECTIONS),--def-sections) --out $(COMPARE_OUT) \
		$(COMPARE_A) $(COMPARE_B)

# Clock arrival of the registers, the port registers and the macro clock pins on the tree or global-route database
TREE_STAGE ?= 4_cts
TREE_REPORT ?= build/compare/tree_$(TREE_STAGE).rpt

.PHONY: tree-report

tree-report:
	@mkdir -p $(dir $(TREE_REPORT))
	$(ORFS) TREE_STAGE=$(TREE_STAGE) LSU_SDC_FILE=$(CURDIR)/$(SDC) RUN_SCRIPT=$(CURDIR)/scripts/tree_report.tcl \
		RUN_LOG_NAME_STEM=tree_report_$(TREE_STAGE) run > $(TREE_REPORT).log 2>&1 \
		|| { tail -20 $(TREE_REPORT).log; exit 1; }
	grep '^tree_report: ' $(TREE_REPORT).log | sed 's/^tree_report: //' > $(TREE_REPORT)
	@test $$(grep -c ' SS \| FF ' $(TREE_REPORT)) -eq 6 || { echo "tree-report: incomplete report" >&2; exit 1; }
	@cat $(TREE_REPORT)
