# Hand-off views for chip integration
#
# From the final database: the GDS, the LEF abstract, the netlist with and without supplies, the SPEF, a Liberty
# timing model for each corner in func mode and the resolved constraints of each mode. Each timing view is written in
# an OpenROAD session of its own, with that corner's libraries alone loaded. The sensor's views are handed over as
# they are, with a black-box Verilog stub generated from its typical Liberty.

VIEWS_RESULTS ?= build/flow/results/asap7/lsu/base
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 4
VIEWS_LIBERTY_COPIES = $(VIEWS_OUT)/logs/liberty
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_FILES = $(VIEWS_OUT)/lsu.gds $(VIEWS_OUT)/lsu.lef $(VIEWS_OUT)/lsu.v $(VIEWS_OUT)/lsu_pg.v $(VIEWS_OUT)/lsu.spef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/lsu_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/lsu_$(mode).sdc) \
	$(VIEWS_OUT)/droop_temp_sensor.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/droop_temp_sensor_$(corner).lib) \
	$(VIEWS_OUT)/droop_temp_sensor_stub.v

# Integration reports, from the final database with the views' parasitics, and the IR figures of a sign-off run
VIEWS_REPORTS = $(VIEWS_OUT)/reports
VIEWS_SIGNOFF ?= build/signoff/lsu
VIEWS_RUN ?= unrecorded
VIEWS_SIGNOFF_RUN ?= unrecorded
VIEWS_REPORT_FILES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/timing_$(mode)_$(corner).rpt)) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/clock_$(corner).rpt) \
	$(VIEWS_REPORTS)/sensor_ss.rpt $(VIEWS_REPORTS)/sensor_ff.rpt \
	$(VIEWS_REPORTS)/ir.rpt $(VIEWS_REPORTS)/ir_VDD.png $(VIEWS_REPORTS)/ir_VSS.png

.PHONY: views views-only views-reports views-check views-probes pin-table spare-table

views: final
	@$(MAKE) --no-print-directory views-only

views-only:
	@rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)/logs
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/lsu.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_OUT)/lsu.v
	cp $(VIEWS_DIR)/droop_temp_sensor.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/droop_temp_sensor_$(corner).lib) $(VIEWS_OUT)/
	yosys -q -l $(VIEWS_OUT)/logs/stub.log -p "read_liberty -lib $(VIEWS_DIR)/droop_temp_sensor_tt.lib; \
		write_verilog -blackboxes $(VIEWS_OUT)/droop_temp_sensor_stub.v"
	tclsh scripts/views_sdc.tcl $(SDC) $(VIEWS_OUT)/logs/lsu_no_drivers.sdc
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_THREADS=$(VIEWS_THREADS) \
		VIEWS_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules VIEWS_SPEF=$(abspath $(VIEWS_OUT))/lsu.spef \
		VIEWS_PHYSICAL_NETLIST=$(abspath $(VIEWS_OUT))/lsu_pg.v VIEWS_LEF=$(abspath $(VIEWS_OUT))/lsu.lef \
		openroad -exit -no_init -no_splash scripts/views_abstract.tcl > $(VIEWS_OUT)/logs/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS_OUT)/logs/abstract.log; exit 1; }
	@for corner in $(VIEWS_CORNERS); do \
		echo "views: Liberty at $$corner"; \
		$(ORFS) VIEWS_CORNER=$$corner LSU_MODE=func VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
			VIEWS_SPEF=$(abspath $(VIEWS_OUT))/lsu.spef VIEWS_SDC=$(abspath $(VIEWS_OUT))/logs/lsu_no_drivers.sdc \
			VIEWS_MODEL=$(abspath $(VIEWS_OUT))/lsu_$$corner.lib VIEWS_LIBERTY_COPIES=$(abspath $(VIEWS_LIBERTY_COPIES)) \
			RUN_SCRIPT=$(CURDIR)/scripts/views_timing.tcl \
			RUN_LOG_NAME_STEM=views_$$corner run > $(VIEWS_OUT)/logs/timing_$$corner.log 2>&1; \
		test -s $(VIEWS_OUT)/lsu_$$corner.lib || { tail -20 $(VIEWS_OUT)/logs/timing_$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEWS_MODES); do \
		echo "views: constraints in $$mode"; \
		$(ORFS) VIEWS_CORNER=ss LSU_MODE=$$mode VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
			VIEWS_SPEF=$(abspath $(VIEWS_OUT))/lsu.spef VIEWS_SDC=$(abspath $(SDC)) \
			VIEWS_SDC_OUT=$(abspath $(VIEWS_OUT))/lsu_$$mode.sdc VIEWS_LIBERTY_COPIES=$(abspath $(VIEWS_LIBERTY_COPIES)) \
			RUN_SCRIPT=$(CURDIR)/scripts/views_timing.tcl \
			RUN_LOG_NAME_STEM=views_sdc_$$mode run > $(VIEWS_OUT)/logs/sdc_$$mode.log 2>&1; \
		test -s $(VIEWS_OUT)/lsu_$$mode.sdc || { tail -20 $(VIEWS_OUT)/logs/sdc_$$mode.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory views-reports
	@$(MAKE) --no-print-directory views-check

# Timing of each mode and corner, clock arrival and the sensor's interface, one corner to a session
# The sessions read the committed constraints with their port drivers, not the copy that the models are written from.
views-reports:
	@rm -rf $(VIEWS_REPORTS) && mkdir -p $(VIEWS_REPORTS) $(VIEWS_OUT)/logs
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		echo "views: reports in $$mode at $$corner"; \
		$(ORFS) VIEWS_CORNER=$$corner LSU_MODE=$$mode VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
			VIEWS_SPEF=$(abspath $(VIEWS_OUT))/lsu.spef VIEWS_SDC=$(abspath $(SDC)) \
			VIEWS_REPORTS=$(abspath $(VIEWS_REPORTS)) VIEWS_RUN='$(VIEWS_RUN)' VIEWS_LIBERTY_COPIES=$(abspath $(VIEWS_LIBERTY_COPIES)) \
			RUN_SCRIPT=$(CURDIR)/scripts/views_timing.tcl \
			RUN_LOG_NAME_STEM=views_reports_$${mode}_$$corner run > $(VIEWS_OUT)/logs/reports_$${mode}_$$corner.log 2>&1; \
		test -s $(VIEWS_REPORTS)/timing_$${mode}_$$corner.rpt || { tail -20 $(VIEWS_OUT)/logs/reports_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@echo "views: IR drop from $(VIEWS_SIGNOFF)"
	python3 scripts/views_ir.py $(VIEWS_SIGNOFF) '$(VIEWS_SIGNOFF_RUN)' $(VIEWS_REPORTS)

# Every view and report is there, the LEF, each Liberty and the netlist give the block the same ports, and each
# report holds its sections
views-check:
	python3 scripts/views_check.py $(VIEWS_OUT) $(VIEWS_FILES) $(VIEWS_REPORT_FILES)

# Bad inputs that the check must refuse: a missing view, a LEF that lost a pin and a report that lost a section
VIEWS_PROBE = build/checks/views_probe

views-probes:
	@rm -rf $(VIEWS_PROBE) && mkdir -p $(VIEWS_PROBE)
	@cp -r $(VIEWS_OUT) $(VIEWS_PROBE)/missing && rm $(VIEWS_PROBE)/missing/lsu_ff.lib
	@if python3 scripts/views_check.py $(VIEWS_PROBE)/missing $(subst $(VIEWS_OUT),$(VIEWS_PROBE)/missing,$(VIEWS_FILES) $(VIEWS_REPORT_FILES)); then \
		echo "probe missing: the check passed a bad input" >&2; exit 1; fi; echo "probe missing: refused, as expected"
	@cp -r $(VIEWS_OUT) $(VIEWS_PROBE)/pin && python3 -c "import re,sys; p=sys.argv[1]; s=open(p).read(); \
		s2=re.sub(r'\n  PIN scan_en\n.*?\n  END scan_en\n', '\n', s, count=1, flags=re.S); assert s2 != s; open(p,'w').write(s2)" \
		$(VIEWS_PROBE)/pin/lsu.lef
	@if python3 scripts/views_check.py $(VIEWS_PROBE)/pin $(subst $(VIEWS_OUT),$(VIEWS_PROBE)/pin,$(VIEWS_FILES) $(VIEWS_REPORT_FILES)); then \
		echo "probe pin: the check passed a bad input" >&2; exit 1; fi; echo "probe pin: refused, as expected"
	@cp -r $(VIEWS_OUT) $(VIEWS_PROBE)/section && python3 -c "import re,sys; p=sys.argv[1]; s=open(p).read(); \
		s2=re.sub(r'== Worst paths: APB ports\n.*?(?=\n== )', '', s, count=1, flags=re.S); assert s2 != s; open(p,'w').write(s2)" \
		$(VIEWS_PROBE)/section/reports/timing_func_ss.rpt
	@if python3 scripts/views_check.py $(VIEWS_PROBE)/section $(subst $(VIEWS_OUT),$(VIEWS_PROBE)/section,$(VIEWS_FILES) $(VIEWS_REPORT_FILES)); then \
		echo "probe section: the check passed a bad input" >&2; exit 1; fi; echo "probe section: refused, as expected"

# Pin table of the integration notes, generated from the final database
pin-table:
	PIN_TABLE_ODB=$(abspath $(VIEWS_ODB)) PIN_TABLE_OUT=doc/pin_table.rst PIN_TABLE_RUN='$(VIEWS_RUN)' \
		openroad -exit -no_init -no_splash scripts/pin_table.tcl

# Spare cell table of the integration notes, generated from the final database
spare-table:
	SPARE_TABLE_ODB=$(abspath $(VIEWS_ODB)) SPARE_TABLE_OUT=doc/spare_cells.rst SPARE_TABLE_RUN='$(VIEWS_RUN)' \
		openroad -exit -no_init -no_splash scripts/spare_table.tcl
