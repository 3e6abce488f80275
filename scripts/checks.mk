# Project checks on the flow's results

CHECK_RESULTS ?= build/flow/results/asap7/lsu/base
CHECK_PLACED_ODB ?= $(CHECK_RESULTS)/3_place.odb
CHECK_SYNTH_ODB ?= $(CHECK_RESULTS)/1_synth.odb

.PHONY: check-floorplan check-floorplan-only

# Hold the placed database and the flow settings to the floorplan and scan targets
check-floorplan: place
	@$(MAKE) --no-print-directory check-floorplan-only

check-floorplan-only:
	LSU_PLACED_ODB=$(CHECK_PLACED_ODB) LSU_SYNTH_ODB=$(CHECK_SYNTH_ODB) LSU_FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Bad inputs that the floorplan check must refuse, outside CI
PROBE_DIR = build/checks/probes

.PHONY: check-floorplan-probes

check-floorplan-probes:
	@mkdir -p $(PROBE_DIR)
	@for damage in flip_macro keepout_cell; do \
		LSU_DAMAGE=$$damage LSU_PLACED_ODB=$(CHECK_PLACED_ODB) LSU_DAMAGED_ODB=$(PROBE_DIR)/$$damage.odb \
			openroad -exit -no_init -no_splash scripts/damage_placed.tcl > $(PROBE_DIR)/$$damage.damage.log 2>&1 \
			|| { echo "probe $$damage: could not damage the database" >&2; tail -5 $(PROBE_DIR)/$$damage.damage.log; exit 1; }; \
	done
	@sed 's/^\(export MAX_ROUTING_LAYER *= *\)M7/\1M8/' flow/config.mk > $(PROBE_DIR)/config_m8.mk
	@grep -q '^export MAX_ROUTING_LAYER *= *M8' $(PROBE_DIR)/config_m8.mk || { echo "probe wrong_layer: no setting to change" >&2; exit 1; }
	@for probe in flip_macro:data_orientation:$(PROBE_DIR)/flip_macro.odb:flow/config.mk \
			keepout_cell:sensor_keepout:$(PROBE_DIR)/keepout_cell.odb:flow/config.mk \
			wrong_layer:routing_layers:$(CHECK_PLACED_ODB):$(PROBE_DIR)/config_m8.mk; do \
		set -- $$(echo $$probe | tr : ' '); name=$$1; item=$$2; odb=$$3; config=$$4; \
		if LSU_PLACED_ODB=$$odb LSU_SYNTH_ODB=$(CHECK_SYNTH_ODB) LSU_FLOW_CONFIG=$$config \
			openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(PROBE_DIR)/$$name.log 2>&1; then \
			echo "probe $$name: the check passed a bad input" >&2; exit 1; \
		fi; \
		grep "^FAIL  $$item:" $(PROBE_DIR)/$$name.log || { echo "probe $$name: no FAIL on $$item" >&2; tail -5 $(PROBE_DIR)/$$name.log; exit 1; }; \
		echo "probe $$name: refused, as expected"; \
	done

# Own sign-off checks: what the signoff command does not measure
CHECK_SYNTH_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
CHECK_FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_FINAL_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_IR_DIR ?= build/signoff/lsu/ir
OWN_CHECKS = check-reset-x check-reset-x-synth check-reset-x-final check-vt check-sensor-ir check-m7-tracks check-spares

.PHONY: own-checks $(OWN_CHECKS) own-checks-probes check-spares-probes

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# No control output unknown after reset, in four-state simulation
check-reset-x:
	scripts/reset_x.sh rtl

check-reset-x-synth:
	scripts/reset_x.sh synth $(CHECK_SYNTH_NETLIST)

check-reset-x-final:
	scripts/reset_x.sh final $(CHECK_FINAL_NETLIST)

# SLVT share of the logic cells
check-vt:
	LSU_ODB=$(CHECK_FINAL_ODB) openroad -exit -no_init -no_splash scripts/check_vt.tcl

# Static IR drop at the sensor's supply pins, from the voltage files of a whole sign-off run
check-sensor-ir:
	LSU_IR_DIR=$(CHECK_IR_DIR) LSU_SENSOR_LIB=views/droop_temp_sensor_tt.lib tclsh scripts/check_sensor_ir.tcl

# Reserved M7 tracks on the routed layout
check-m7-tracks:
	LSU_ODB=$(CHECK_FINAL_ODB) openroad -exit -no_init -no_splash scripts/check_m7_tracks.tcl

# Spare cells whole, tied low and unused
check-spares:
	LSU_ODB=$(CHECK_FINAL_ODB) openroad -exit -no_init -no_splash scripts/check_spares.tcl

# Bad inputs that the own checks must refuse, with a good input beside some, outside CI
own-checks-probes:
	@mkdir -p $(PROBE_DIR)
	@for damage in slvt_swap free_track reserved_track; do \
		LSU_DAMAGE=$$damage LSU_PLACED_ODB=$(CHECK_PLACED_ODB) LSU_DAMAGED_ODB=$(PROBE_DIR)/$$damage.odb \
			openroad -exit -no_init -no_splash scripts/damage_placed.tcl > $(PROBE_DIR)/$$damage.damage.log 2>&1 \
			|| { echo "probe $$damage: could not damage the database" >&2; tail -5 $(PROBE_DIR)/$$damage.damage.log; exit 1; }; \
	done
	@for probe in \
			"fail:reset_short:RESET-X FAIL:scripts/reset_x.sh short_reset $(CHECK_SYNTH_NETLIST) +reset_ns=2" \
			"fail:slvt_swap:FAIL  slvt_share:env LSU_ODB=$(PROBE_DIR)/slvt_swap.odb openroad -exit -no_init -no_splash scripts/check_vt.tcl" \
			"pass:sensor_ir_within:PASS  sensor_ir/VDD:env LSU_IR_DIR=tests/cases/sensor_ir_within LSU_SENSOR_LIB=views/droop_temp_sensor_tt.lib tclsh scripts/check_sensor_ir.tcl" \
			"fail:sensor_ir_over:FAIL  sensor_ir/VDD:env LSU_IR_DIR=tests/cases/sensor_ir_over LSU_SENSOR_LIB=views/droop_temp_sensor_tt.lib tclsh scripts/check_sensor_ir.tcl" \
			"pass:free_track:PASS  m7_tracks:env LSU_ODB=$(PROBE_DIR)/free_track.odb openroad -exit -no_init -no_splash scripts/check_m7_tracks.tcl" \
			"fail:reserved_track:FAIL  m7_tracks:env LSU_ODB=$(PROBE_DIR)/reserved_track.odb openroad -exit -no_init -no_splash scripts/check_m7_tracks.tcl"; do \
		want=$${probe%%:*}; rest=$${probe#*:}; name=$${rest%%:*}; rest=$${rest#*:}; line=$${rest%%:*}; command=$${rest#*:}; \
		if $$command > $(PROBE_DIR)/$$name.log 2>&1; then got=pass; else got=fail; fi; \
		if [ $$got != $$want ] || ! grep -q "^$$line" $(PROBE_DIR)/$$name.log; then \
			echo "probe $$name: expected $$want with '$$line', got $$got" >&2; tail -5 $(PROBE_DIR)/$$name.log; exit 1; \
		fi; \
		echo "probe $$name: $$got, as expected: $$(grep -m1 "^$$line" $(PROBE_DIR)/$$name.log)"; \
	done

# Spare check on its own database, then on a copy without one spare and on one with a spare output wired
check-spares-probes:
	@mkdir -p $(PROBE_DIR)
	@for damage in spare_missing spare_output; do \
		LSU_DAMAGE=$$damage LSU_PLACED_ODB=$(CHECK_FINAL_ODB) LSU_DAMAGED_ODB=$(PROBE_DIR)/$$damage.odb \
			openroad -exit -no_init -no_splash scripts/damage_placed.tcl > $(PROBE_DIR)/$$damage.damage.log 2>&1 \
			|| { echo "probe $$damage: could not damage the database" >&2; tail -5 $(PROBE_DIR)/$$damage.damage.log; exit 1; }; \
	done
	@for probe in pass:spares_whole:spare_groups:$(CHECK_FINAL_ODB) \
			fail:spare_missing:spare_groups:$(PROBE_DIR)/spare_missing.odb \
			fail:spare_output:spare_outputs:$(PROBE_DIR)/spare_output.odb; do \
		set -- $$(echo $$probe | tr : ' '); want=$$1; name=$$2; item=$$3; odb=$$4; \
		line=$$(echo $$want | tr a-z A-Z); \
		if LSU_ODB=$$odb openroad -exit -no_init -no_splash scripts/check_spares.tcl > $(PROBE_DIR)/$$name.log 2>&1; then \
			got=pass; else got=fail; fi; \
		if [ $$got != $$want ] || ! grep -q "^$$line  $$item:" $(PROBE_DIR)/$$name.log; then \
			echo "probe $$name: expected $$want on $$item, got $$got" >&2; tail -8 $(PROBE_DIR)/$$name.log; exit 1; \
		fi; \
		echo "probe $$name: $$got, as expected: $$(grep -m1 "^$$line  $$item:" $(PROBE_DIR)/$$name.log)"; \
	done
