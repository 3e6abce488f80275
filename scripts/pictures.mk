# Pictures of the routed block

PICTURE_RESULTS ?= build/flow/results/asap7/lsu/base
PICTURE_REPORTS ?= build/flow/reports/asap7/lsu/base
PICTURE_UNITS ?= $(PICTURE_REPORTS)/6_final_units.png
PICTURE_WIRES ?= $(PICTURE_REPORTS)/6_final_wires.png

PICTURE_KIT_LEF = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
PICTURE_LEF_FILES = $(PICTURE_KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PICTURE_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PICTURE_KIT_LEF)/$(macro).lef) \
	$(abspath $(or $(VIEWS_DIR),views))/droop_temp_sensor.lef

.PHONY: picture-units picture-wires

# Placed cells coloured by unit, with the macros named
picture-units: $(PICTURE_RESULTS)/6_final.def
	@mkdir -p $(dir $(PICTURE_UNITS))
	klayout -zz -r flow/picture_units.py -rd def_file=$< -rd lefs="$(PICTURE_LEF_FILES)" -rd out=$(PICTURE_UNITS)

# M5 to M7 wiring, with an enlarged window that shows the reserved M7 tracks
picture-wires: $(PICTURE_RESULTS)/6_final.def
	@mkdir -p $(dir $(PICTURE_WIRES))
	klayout -zz -r flow/picture_wires.py -rd def_file=$< -rd lefs="$(PICTURE_LEF_FILES)" -rd out=$(PICTURE_WIRES)
