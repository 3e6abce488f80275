# Testbench with handshake probes

BENCH_PROBES_DIR ?= build/bench-probes
BENCH_PROBES_RTL ?= rtl
BENCH_PROBES_JOBS ?= 4
BENCH_PROBES_TIMEOUT ?= 300

# Sources and settings from design.json, each named by its path of keys
BENCH_PROBES_JSON = python3 -c 'import functools, json, sys; \
	value = functools.reduce(lambda item, key: item[int(key)] if isinstance(item, list) else item[key], sys.argv[1:], json.load(open("design.json"))); \
	print(" ".join(value) if isinstance(value, list) else value)'
BENCH_PROBES_DESIGN = $(patsubst rtl/%,$(BENCH_PROBES_RTL)/%,$(shell $(BENCH_PROBES_JSON) files))
BENCH_PROBES_BENCH = $(shell $(BENCH_PROBES_JSON) bench files)
BENCH_PROBES_TOP = $(shell $(BENCH_PROBES_JSON) bench top)
BENCH_PROBES_TIMESCALE = $(or $(shell $(BENCH_PROBES_JSON) bench timescale 2>/dev/null),1ns/1ps)
BENCH_PROBES_PERIOD = $(shell $(BENCH_PROBES_JSON) clocks 0 period_ns)
BENCH_PROBES_MODELS = $(sort $(wildcard models/*.v models/*.sv))

# The clock gate wrapper instantiates a kit cell, which only the kit's sequential models define
BENCH_PROBES_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

BENCH_PROBES_SOURCES = $(BENCH_PROBES_BENCH) $(BENCH_PROBES_MODELS) $(BENCH_PROBES_CELLS) $(BENCH_PROBES_DESIGN)

BENCH_PROBES_VERILATOR = verilator --timing --timescale $(BENCH_PROBES_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
	+define+LSU_TB_HANDSHAKE_PROBES --Mdir $(BENCH_PROBES_DIR)/obj --cc --main --exe --prefix Vbench \
	--top-module $(BENCH_PROBES_TOP) -o bench --x-initial unique --x-assign unique --output-groups 4 \
	--output-split-cfuncs 1000 -Itb -I$(BENCH_PROBES_RTL) -I.

.PHONY: bench-probes

# Build the bench with the probes that reach into the design, then run the reset tests on it
bench-probes:
# Check the inputs
	@test -n "$(strip $(BENCH_PROBES_DESIGN))" -a -n "$(strip $(BENCH_PROBES_BENCH))" -a -n "$(BENCH_PROBES_PERIOD)" \
		|| { echo "bench-probes: FAIL, design.json gives no design files, bench files or clock"; exit 1; }
	@test -n "$(BENCH_PROBES_CELLS)" || { echo "bench-probes: FAIL, no ASAP7 sequential cell models under $(FLOW_HOME)"; exit 1; }
	@for file in $(BENCH_PROBES_SOURCES); do \
		test -f $$file || { echo "bench-probes: FAIL, missing source $$file"; exit 1; }; \
	done
	@rm -rf $(BENCH_PROBES_DIR) && mkdir -p $(BENCH_PROBES_DIR)

# Build with Verilator
	@echo "bench-probes: building $(BENCH_PROBES_TOP) on $(BENCH_PROBES_RTL) in $(BENCH_PROBES_DIR)"
	@$(BENCH_PROBES_VERILATOR) $(BENCH_PROBES_SOURCES) > $(BENCH_PROBES_DIR)/build.log 2>&1 \
		|| { grep '%Error' $(BENCH_PROBES_DIR)/build.log | head -20; echo "bench-probes: FAIL, Verilator stopped, see $(BENCH_PROBES_DIR)/build.log"; exit 1; }
	@$(MAKE) -s -C $(BENCH_PROBES_DIR)/obj -f Vbench.mk -j $(BENCH_PROBES_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
		> $(BENCH_PROBES_DIR)/compile.log 2>&1 \
		|| { tail -20 $(BENCH_PROBES_DIR)/compile.log; echo "bench-probes: FAIL, the C++ build stopped"; exit 1; }

# Run each test, and judge it by its last line, its errors and the probes' count of words
	@failed=0; \
	run() { \
		name=$$1; shift; log=$(BENCH_PROBES_DIR)/$$name.log; \
		echo "bench-probes: run $$*"; \
		timeout $(BENCH_PROBES_TIMEOUT) $(BENCH_PROBES_DIR)/obj/bench +verilator+seed+1 "$$@" +period_ns=$(BENCH_PROBES_PERIOD) \
			> $$log 2>&1; \
		status=$$?; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		grep -E '^ERROR|BENCH FAIL|%Error|Assertion failed' $$log | head -20; \
		if [ $$status -ne 0 ]; then \
			echo "bench-probes: $$name FAILED, exit status $$status, see $$log"; failed=$$((failed + 1)); \
		elif [ "$$last" != "BENCH PASS" ] || grep -Eq '^ERROR|BENCH FAIL|%Error|Assertion failed' $$log; then \
			echo "bench-probes: $$name FAILED, $$(grep -c 'handshake:' $$log) probe errors, last line: $$last"; \
			failed=$$((failed + 1)); \
		elif ! grep -Eq '^HANDSHAKE status launched [1-9][0-9]* captured [1-9][0-9]* configuration launched [1-9][0-9]* captured [1-9][0-9]*$$' $$log; then \
			echo "bench-probes: $$name FAILED, the probes watched no handshake word: $$(grep '^HANDSHAKE' $$log)"; \
			failed=$$((failed + 1)); \
		else \
			echo "bench-probes: $$name passed, $$(grep '^HANDSHAKE' $$log)"; \
		fi; \
	}; \
	run resets +test=resets +verilator+rand+reset+2; \
	run inv_stream_reset_events +test=inv_stream,reset_events; \
	if [ $$failed -ne 0 ]; then echo "bench-probes: FAIL, $$failed of 2 runs failed"; exit 1; fi; \
	echo "bench-probes: PASS, 2 of 2 runs passed with no probe error"
