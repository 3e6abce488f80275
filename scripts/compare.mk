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
