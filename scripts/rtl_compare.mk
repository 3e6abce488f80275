# RTL against final netlist comparison

RTL_COMPARE_ODB ?= build/flow/results/asap7/lsu/base/6_final.odb
RTL_COMPARE_DIR ?= build/rtl_compare
RTL_COMPARE_SEED ?= 1
RTL_COMPARE_CYCLES ?= 5000
RTL_COMPARE_PROBE_CYCLES ?= 1000
RTL_COMPARE_FAULT ?= u_core/u_store_port/s0_data[13]

RTL_COMPARE_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RTL_COMPARE_RTL = $(shell sed -n 's/^ *"\(rtl\/[A-Za-z0-9_]*\.sv\)",\{0,1\}$$/\1/p' design.json)
RTL_COMPARE_SOURCES = tb/sensor_stimulus_pkg.sv scripts/scan_flops.sv scripts/rtl_compare_tb.sv $(RTL_COMPARE_RTL) \
	$(sort $(wildcard $(RTL_COMPARE_CELL_DIR)/asap7sc7p5t_*.v)) $(RTL_COMPARE_CELL_DIR)/empty.v \
	models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v models/droop_temp_sensor.sv
RTL_COMPARE_PASS = ^rtl-compare: [0-9]* cycles, [0-9]* outputs, 0 mismatches$$

.PHONY: rtl-compare rtl-compare-netlist rtl-compare-probe

# Write the simulation netlist of the database and rename its top
rtl-compare-netlist:
	@mkdir -p $(RTL_COMPARE_DIR)
	@rm -f $(RTL_COMPARE_DIR)/lsu.v $(RTL_COMPARE_DIR)/lsu_sim.v $(RTL_COMPARE_DIR)/lsu_netlist.v
	@test -f $(RTL_COMPARE_ODB) || { echo "rtl-compare: FAIL, no database $(RTL_COMPARE_ODB)"; exit 1; }
	@test -n "$(RTL_COMPARE_RTL)" || { echo "rtl-compare: FAIL, no RTL files in design.json"; exit 1; }
	SCAN_ODB=$(RTL_COMPARE_ODB) SCAN_DIR=$(RTL_COMPARE_DIR) openroad -exit -no_init -no_splash -threads 2 scripts/scan_shift.tcl \
		> $(RTL_COMPARE_DIR)/netlist.log 2>&1 || { tail -5 $(RTL_COMPARE_DIR)/netlist.log; exit 1; }
	sed 's/^module lsu (/module lsu_netlist (/' $(RTL_COMPARE_DIR)/lsu_sim.v > $(RTL_COMPARE_DIR)/lsu_netlist.v
	@test "$$(grep -c '^module ' $(RTL_COMPARE_DIR)/lsu_netlist.v)" = 1 && grep -q '^module lsu_netlist (' $(RTL_COMPARE_DIR)/lsu_netlist.v \
		|| { echo "rtl-compare: FAIL, the netlist is not one module lsu"; exit 1; }
	@echo "rtl-compare: netlist $(RTL_COMPARE_DIR)/lsu_netlist.v from $(RTL_COMPARE_ODB)"

# Run the RTL and the netlist in lockstep on seeded random traffic
rtl-compare: rtl-compare-netlist
	@rm -f $(RTL_COMPARE_DIR)/rtl_compare.vvp $(RTL_COMPARE_DIR)/rtl_compare.log
	iverilog -g2012 -s rtl_compare_tb -o $(RTL_COMPARE_DIR)/rtl_compare.vvp $(RTL_COMPARE_SOURCES) $(RTL_COMPARE_DIR)/lsu_netlist.v \
		> $(RTL_COMPARE_DIR)/compile.log 2>&1 || { grep -v sorry: $(RTL_COMPARE_DIR)/compile.log | tail -20; exit 1; }
	timeout 900 vvp -n $(RTL_COMPARE_DIR)/rtl_compare.vvp +seed=$(RTL_COMPARE_SEED) +cycles=$(RTL_COMPARE_CYCLES) \
		| tee $(RTL_COMPARE_DIR)/rtl_compare.log
	@grep -q '$(RTL_COMPARE_PASS)' $(RTL_COMPARE_DIR)/rtl_compare.log \
		|| { echo "rtl-compare: FAIL, see $(RTL_COMPARE_DIR)/rtl_compare.log"; exit 1; }

# The comparison must fail on a copy of the netlist with one flop's D input inverted
rtl-compare-probe: rtl-compare-netlist
	@rm -f $(RTL_COMPARE_DIR)/lsu_netlist_fault.v $(RTL_COMPARE_DIR)/rtl_compare_fault.vvp $(RTL_COMPARE_DIR)/rtl_compare_fault.log
	RTL_COMPARE_NETLIST=$(RTL_COMPARE_DIR)/lsu_netlist.v RTL_COMPARE_FAULTY=$(RTL_COMPARE_DIR)/lsu_netlist_fault.v \
		RTL_COMPARE_FAULT='$(RTL_COMPARE_FAULT)' tclsh scripts/rtl_compare_fault.tcl
	iverilog -g2012 -s rtl_compare_tb -o $(RTL_COMPARE_DIR)/rtl_compare_fault.vvp $(RTL_COMPARE_SOURCES) \
		$(RTL_COMPARE_DIR)/lsu_netlist_fault.v > $(RTL_COMPARE_DIR)/compile_fault.log 2>&1 \
		|| { grep -v sorry: $(RTL_COMPARE_DIR)/compile_fault.log | tail -20; exit 1; }
	timeout 900 vvp -n $(RTL_COMPARE_DIR)/rtl_compare_fault.vvp +seed=$(RTL_COMPARE_SEED) +cycles=$(RTL_COMPARE_PROBE_CYCLES) \
		| tee $(RTL_COMPARE_DIR)/rtl_compare_fault.log
	@grep -q '^rtl-compare: FAIL, [0-9]* cycles, [0-9]* outputs, [1-9][0-9]* mismatches$$' $(RTL_COMPARE_DIR)/rtl_compare_fault.log \
		|| { echo "rtl-compare-probe: FAIL, the comparison did not find the inverted flop $(RTL_COMPARE_FAULT)"; exit 1; }
	@echo "rtl-compare-probe: the comparison found the inverted flop $(RTL_COMPARE_FAULT), as it must"
