# Scan shift simulation

SCAN_RESULTS ?= build/flow/results/asap7/lsu/base
SCAN_ODB ?= $(SCAN_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_DIR ?= build/scan

SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(sort $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*.v)) $(SCAN_CELL_DIR)/empty.v
SCAN_MODELS = models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v \
	tb/sensor_stimulus_pkg.sv models/droop_temp_sensor.sv

.PHONY: scan-shift

# Flush a pattern through every chain of the database's netlist in shift mode
# iverilog prints three "sorry" lines for the kit's asynchronous flop models. No such cell is in the netlist.
scan-shift:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/lsu.v $(SCAN_DIR)/lsu_sim.v $(SCAN_DIR)/scan_shift.vvp $(SCAN_DIR)/scan_shift.log
	SCAN_ODB=$(SCAN_ODB) SCAN_DIR=$(SCAN_DIR) openroad -exit -no_init -no_splash -threads 2 scripts/scan_shift.tcl
	iverilog -g2012 -s scan_shift_tb -o $(SCAN_DIR)/scan_shift.vvp \
		scripts/scan_flops.sv scripts/scan_shift_tb.sv $(SCAN_DIR)/lsu_sim.v $(SCAN_CELLS) $(SCAN_MODELS)
	timeout 1800 vvp -n $(SCAN_DIR)/scan_shift.vvp +chains=$(SCAN_CHAINS) | tee $(SCAN_DIR)/scan_shift.log
	@grep -q "^scan-shift: 9 of 9 chains pass" $(SCAN_DIR)/scan_shift.log

# Slew of every buffer of the scan enable tree at SS, on an extraction of the final block
SCAN_SPEF ?= build/signoff/lsu/parasitics/SS.spef
SCAN_REPORT ?= $(SCAN_DIR)/scan_en_tree.rpt

.PHONY: scan-en-report

scan-en-report:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_REPORT)
	$(ORFS) LSU_MODE=shift SCAN_ODB=$(abspath $(SCAN_ODB)) SCAN_SPEF=$(abspath $(SCAN_SPEF)) SCAN_SDC=$(abspath $(SDC)) \
		SCAN_REPORT=$(abspath $(SCAN_REPORT)) SENSOR_VIEWS=$(abspath $(VIEWS_DIR)) RUN_SCRIPT=$(CURDIR)/scripts/scan_en_report.tcl \
		RUN_LOG_NAME_STEM=scan_en_report run > $(SCAN_DIR)/scan_en_report.log 2>&1 || { tail -20 $(SCAN_DIR)/scan_en_report.log; exit 1; }
	@test -s $(SCAN_REPORT) && tail -1 $(SCAN_REPORT)
