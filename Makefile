# LSU build

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR := $(CURDIR)/build/flow
RESULTS := $(BUILD_DIR)/results/asap7/lsu/base
STAMP_DIR := $(BUILD_DIR)/stamps
export STAMP_DIR

NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Stand-in views and sources may be named on the command line while the project's own are missing
FLOW_OVERRIDES := $(foreach var,VERILOG_FILES SDC_FILE SENSOR_VIEWS CORE_UTILIZATION PLACE_DENSITY,$(if $(filter command line,$(origin $(var))),$(var)='$($(var))'))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' $(FLOW_OVERRIDES)

STAGE = flow/stage.sh
SETTINGS = $(FLOW_HOME) $(DONT_USE) $(FLOW_OVERRIDES)

RTL = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
SDC = $(if $(SDC_FILE),$(SDC_FILE),constraints/lsu.sdc)
VIEWS_DIR = $(if $(SENSOR_VIEWS),$(SENSOR_VIEWS),views)
VIEWS = $(VIEWS_DIR)/droop_temp_sensor.lef $(foreach corner,ss tt ff,$(VIEWS_DIR)/droop_temp_sensor_$(corner).lib)

.PHONY: all netlist synth floorplan place ci-place cts grt route eco eco-sessions final signoff clean-flow ci

all: place

-include murphi/model.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/rtl_compare.mk
-include scripts/views.mk
-include scripts/pictures.mk
-include scripts/compare.mk
-include scripts/bench_probes.mk

# Stages
netlist:
	@$(STAGE) netlist $(RESULTS)/1_2_yosys.v "$(SETTINGS)" \
		flow/synth.mk $(RTL) $(SDC) $(VIEWS) -- \
		$(ORFS) do-yosys-canonicalize do-yosys

synth: netlist
	@$(STAGE) synth $(RESULTS)/1_synth.odb "$(SETTINGS)" \
		$(STAMP_DIR)/netlist flow/config.mk flow/setup.tcl -- \
		$(ORFS) do-1_synth

floorplan: synth
	@$(STAGE) floorplan $(RESULTS)/2_floorplan.odb "$(SETTINGS)" \
		$(STAMP_DIR)/synth flow/config.mk flow/pins.tcl flow/floorplan.tcl flow/keepout.tcl flow/pdn.tcl \
		flow/scan_replace.tcl flow/post_pdn.tcl flow/anchors.tcl flow/reserve.tcl -- \
		$(ORFS) do-floorplan

place: floorplan
	@$(STAGE) place $(RESULTS)/3_place.odb "$(SETTINGS)" \
		$(STAMP_DIR)/floorplan flow/config.mk flow/scan_stitch.tcl flow/place.tcl flow/spares.tcl -- \
		$(ORFS) do-place

# Flow part of CI: through placement, then the placed database against the constraints of each mode
ci-place: place
	@for mode in func shift; do \
		rm -f $(RESULTS)/check_place_$$mode.ok; \
		$(ORFS) LSU_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode run; \
		test -f $(RESULTS)/check_place_$$mode.ok || { echo "ci-place: checks failed in mode $$mode" >&2; exit 1; }; \
	done

# Continuous integration: the bench with its mutants and coverage, the bench with its handshake probes, the flow through
# placement, the early sign-off of the placed database and the floorplan check. Every step runs and the summary counts
# the failures.
CI_DIR = build/ci
CI_JOBS ?= 4

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@failed=0; passed=0; \
	step() { name=$$1; shift; echo "ci: $$name"; \
	  if "$$@" > $(CI_DIR)/$$name.log 2>&1; then passed=$$((passed + 1)); echo "ci: $$name passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$name FAILED"; tail -25 $(CI_DIR)/$$name.log; fi; \
	  grep -h "^SIGNOFF " $(CI_DIR)/$$name.log || true; }; \
	step bench signoff run signoff/lsu.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_DIR)/signoff; \
	step probes $(MAKE) --no-print-directory bench-probes; \
	step flow $(MAKE) --no-print-directory ci-place; \
	step early signoff run signoff/lsu.toml --early $(RESULTS)/3_place.odb --out $(CI_DIR)/early; \
	step floorplan $(MAKE) --no-print-directory check-floorplan-only; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

cts: place
	@$(STAGE) cts $(RESULTS)/4_cts.odb "$(SETTINGS)" \
		$(STAMP_DIR)/place flow/finish.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_balance.tcl flow/margins.tcl \
		flow/setup.tcl $(SDC) -- \
		$(ORFS) do-cts

grt: cts
	@$(STAGE) grt $(RESULTS)/5_1_grt.odb "$(SETTINGS)" \
		$(STAMP_DIR)/cts flow/finish.mk flow/grt_prepare.tcl flow/grt_finish.tcl flow/margins.tcl -- \
		$(ORFS) do-5_1_grt

route: grt
	@$(STAGE) route $(RESULTS)/5_route.odb "$(SETTINGS)" \
		$(STAMP_DIR)/grt flow/finish.mk -- \
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Last-violation ECO on the routed database: it starts from 5_3_fillcell.odb and writes 5_route.odb. One session
# chooses the swaps on the extracted wires, and a second applies them to the database as routed.
eco: route
	@$(STAGE) eco $(RESULTS)/5_4_eco.odb "$(SETTINGS)" \
		$(STAMP_DIR)/route flow/finish.mk flow/eco.tcl flow/eco_apply.tcl flow/vt_counts.tcl flow/setup.tcl $(SDC) -- \
		$(MAKE) --no-print-directory eco-sessions

eco-sessions:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(RESULTS)/5_4_eco_swaps.txt
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply run

final: eco
	@$(STAGE) final $(RESULTS)/6_final.gds "$(SETTINGS)" \
		$(STAMP_DIR)/eco flow/finish.mk flow/final_report.tcl -- \
		$(ORFS) do-finish do-gds

# Whole sign-off from the final database, then the project's own checks
# Each step runs even when an earlier one fails, so one pass lists every miss.
SIGNOFF_DIR = build/signoff/lsu

signoff: final
	@failed=""; \
	signoff run signoff/lsu.toml --record --out $(SIGNOFF_DIR) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks CHECK_IR_DIR=$(SIGNOFF_DIR)/ir || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory rtl-compare || failed="$$failed rtl-compare"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

clean-flow:
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/objects $(STAMP_DIR)
