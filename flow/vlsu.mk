TOP_DIR := build/vlsu
TOP_SDC ?= constraints/vlsu.sdc
TOP_RTL = $(sort $(wildcard rtl/*.sv))
TOP_BLOCK_LEFS = $(BANK_DIR)/vlsu_bank.lef views/thermal_droop_sensor.lef
TOP_BLOCK_LIBS = $(BANK_DIR)/vlsu_bank_ss.lib views/thermal_droop_sensor_ss.lib
TOP_THREADS ?= 8
$(TOP_DIR)/%: override THREADS = $(TOP_THREADS)
TOP_ENV = DESIGN=vlsu RESULTS_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
  BLOCK_LEFS="$(TOP_BLOCK_LEFS)" BLOCK_LIBS="$(TOP_BLOCK_LIBS)"
TOP_COMMON = flow/common/kit.tcl flow/common/settings.tcl flow/vlsu/settings.tcl $(TOP_SDC) \
  $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS)

.PHONY: vlsu-synth vlsu-floorplan vlsu-power vlsu-pins vlsu-place vlsu-check
vlsu-synth: $(TOP_DIR)/synth.v
vlsu-floorplan: $(TOP_DIR)/1_floorplan.odb
vlsu-power: $(TOP_DIR)/2_power.odb
vlsu-pins: $(TOP_DIR)/3_pins.odb
vlsu-place: $(TOP_DIR)/4_place.odb
vlsu-check: $(TOP_DIR)/4_place.odb
	python3 checks/floorplan_check.py --level vlsu --def $(TOP_DIR)/4_place.def $(addprefix --lef ,$(TOP_BLOCK_LEFS))

# Wiring budget by cut, from the synthesized netlist and the floorplan before
# placement. It writes the specification's table, then fails where a cut's
# nets take more than the limit's share of its usable M6 or M7 tracks.
# WIRING_BUILD may name another checkout's build folder, which is only read.
WIRING_BUILD ?= build
WIRING_LIMIT ?= 60
WIRING_TABLE ?= doc/vlsu_wiring_budget.rst
.PHONY: wiring-budget
wiring-budget: $(if $(filter build,$(WIRING_BUILD)),$(TOP_DIR)/3_pins.odb $(BANK_DIR)/vlsu_bank.lef)
	python3 checks/wiring_budget.py --build $(WIRING_BUILD) \
	  --netlist $(WIRING_BUILD)/vlsu/synth.v --def $(WIRING_BUILD)/vlsu/3_pins.def \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,--lef $(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  --lef $(KIT_DIR)/lef/fakeram_256x64.lef --lef $(KIT_DIR)/lef/fakeregfile_64x64.lef \
	  --lef $(WIRING_BUILD)/vlsu_bank/vlsu_bank.lef --lef views/thermal_droop_sensor.lef \
	  --settings flow/vlsu/settings.tcl --partition-settings flow/vlsu_bank/settings.tcl \
	  --global-route flow/vlsu/global_route.tcl --limit $(WIRING_LIMIT) --table $(WIRING_TABLE)

$(TOP_DIR)/synth.inputs: $(TOP_BLOCK_LIBS) always
	$(call stage_inputs,$@,$(TOP_RTL) $(TOP_SDC) $(TOP_BLOCK_LIBS) flow/common/kit.tcl tools/synth.tcl,$(TOP_ENV))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" BLACKBOXES="vlsu_bank thermal_droop_sensor" $(call synthesize,$(TOP_DIR)/logs/synth.log)

$(TOP_DIR)/floorplan.inputs: $(TOP_DIR)/synth.v always
	$(call stage_inputs,$@,$(TOP_DIR)/synth.v $(TOP_COMMON) flow/vlsu/floorplan.tcl flow/common/scan_swap.tcl,$(TOP_ENV))
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/floorplan.inputs
	$(TOP_ENV) $(call layout_stage,flow/vlsu/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log)

$(TOP_DIR)/power.inputs: $(TOP_DIR)/1_floorplan.odb always
	$(call stage_inputs,$@,$(TOP_DIR)/1_floorplan.odb $(TOP_COMMON) flow/vlsu/grid.tcl flow/vlsu/power.tcl,$(TOP_ENV))
$(TOP_DIR)/2_power.odb: $(TOP_DIR)/power.inputs
	$(TOP_ENV) $(call layout_stage,flow/vlsu/power.tcl,$(TOP_DIR)/logs/2_power.log)

$(TOP_DIR)/pins.inputs: $(TOP_DIR)/2_power.odb always
	$(call stage_inputs,$@,$(TOP_DIR)/2_power.odb $(TOP_COMMON) flow/vlsu/pins.tcl,$(TOP_ENV))
$(TOP_DIR)/3_pins.odb: $(TOP_DIR)/pins.inputs
	$(TOP_ENV) $(call layout_stage,flow/vlsu/pins.tcl,$(TOP_DIR)/logs/3_pins.log)

$(TOP_DIR)/place.inputs: $(TOP_DIR)/3_pins.odb always
	$(call stage_inputs,$@,$(TOP_DIR)/3_pins.odb $(TOP_COMMON) tools/placement_hooks.tcl flow/vlsu/place.tcl flow/common/scan_stitch.tcl,$(TOP_ENV))
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/place.inputs
	$(TOP_ENV) $(call layout_stage,flow/vlsu/place.tcl,$(TOP_DIR)/logs/4_place.log)

.PHONY: vlsu-picture
vlsu-picture: $(TOP_DIR)/4_place.png
$(TOP_DIR)/4_place.png: $(TOP_DIR)/4_place.odb
	DEF_FILE=$(TOP_DIR)/4_place.def PICTURE=$@ BLOCK_LEFS="$(TOP_BLOCK_LEFS)" QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_splash -exit flow/common/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

# from the clock tree on, the stages time the routed partition's views, each corner its own
TOP_VIEW_LIBS = $(BANK_VIEWS)/vlsu_bank_ss.lib views/thermal_droop_sensor_ss.lib
TOP_CORNER_VIEWS = $(BANK_VIEWS)/vlsu_bank_ss.lib $(BANK_VIEWS)/vlsu_bank_tt.lib $(BANK_VIEWS)/vlsu_bank_ff.lib \
  views/thermal_droop_sensor_ss.lib views/thermal_droop_sensor_tt.lib views/thermal_droop_sensor_ff.lib
TOP_LATE_ENV = DESIGN=vlsu RESULTS_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) BLOCK_LIBS="$(TOP_VIEW_LIBS)"
TOP_LATE_COMMON = flow/common/kit.tcl flow/common/settings.tcl flow/common/corners.tcl flow/vlsu/settings.tcl \
  $(TOP_SDC) $(TOP_CORNER_VIEWS)

.PHONY: vlsu-cts vlsu-global-route vlsu-route vlsu-eco vlsu-sensor-supply vlsu-final vlsu-gds
vlsu-cts: $(TOP_DIR)/5_cts.odb
vlsu-global-route: $(TOP_DIR)/6_global_route.odb
vlsu-route: $(TOP_DIR)/6_route.odb
vlsu-eco: $(TOP_DIR)/6_eco.odb
vlsu-sensor-supply: $(TOP_DIR)/6_sensor_supply.odb
vlsu-final: $(TOP_DIR)/final.def
vlsu-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/cts.inputs: $(TOP_DIR)/4_place.odb $(TOP_CORNER_VIEWS) always
	$(call stage_inputs,$@,$(TOP_DIR)/4_place.odb $(TOP_LATE_COMMON) tools/layout_hooks.tcl tools/placement_hooks.tcl flow/vlsu/cts.tcl,$(TOP_LATE_ENV))
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/cts.inputs
	$(TOP_LATE_ENV) $(call layout_stage,flow/vlsu/cts.tcl,$(TOP_DIR)/logs/5_cts.log)

$(TOP_DIR)/global_route.inputs: $(TOP_DIR)/5_cts.odb always
	$(call stage_inputs,$@,$(TOP_DIR)/5_cts.odb $(TOP_LATE_COMMON) flow/vlsu/global_route.tcl,$(TOP_LATE_ENV))
$(TOP_DIR)/6_global_route.odb: $(TOP_DIR)/global_route.inputs
	$(TOP_LATE_ENV) $(call layout_stage,flow/vlsu/global_route.tcl,$(TOP_DIR)/logs/6_global_route.log)

# detailed routing of the top runs longer than the other stages
$(TOP_DIR)/route.inputs: $(TOP_DIR)/6_global_route.odb always
	$(call stage_inputs,$@,$(TOP_DIR)/6_global_route.odb $(TOP_LATE_COMMON) flow/vlsu/route.tcl,$(TOP_LATE_ENV))
$(TOP_DIR)/6_route.odb: LAYOUT_TIME_LIMIT = 10800
$(TOP_DIR)/6_route.odb: $(TOP_DIR)/route.inputs
	$(TOP_LATE_ENV) $(call layout_stage,flow/vlsu/route.tcl,$(TOP_DIR)/logs/6_route.log)

# the layout tool's trial detailed routing of the global route, which reports
# what detailed routing would leave; it judges a layout and passes or fails nothing
.PHONY: vlsu-routability
vlsu-routability: $(TOP_DIR)/6_global_route.odb flow/vlsu/routability.tcl
	$(TOP_LATE_ENV) $(call layout_stage,flow/vlsu/routability.tcl,$(TOP_DIR)/logs/6_routability.log)
	grep -h "^routability:" $(TOP_DIR)/logs/6_routability.log

# the ECO stage: the last timing misses and rule markers, mended on the routed database
$(TOP_DIR)/eco.inputs: $(TOP_DIR)/6_route.odb always
	$(call stage_inputs,$@,$(TOP_DIR)/6_route.odb $(TOP_LATE_COMMON) tools/layout_hooks.tcl flow/vlsu/eco.tcl,$(TOP_LATE_ENV))
$(TOP_DIR)/6_eco.odb: LAYOUT_TIME_LIMIT = 10800
$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/eco.inputs
	$(TOP_LATE_ENV) $(call layout_stage,flow/vlsu/eco.tcl,$(TOP_DIR)/logs/6_eco.log)

# the sensor's supply stacks replaced by straps, and the signal nets beside them routed again
$(TOP_DIR)/sensor_supply.inputs: $(TOP_DIR)/6_eco.odb always
	$(call stage_inputs,$@,$(TOP_DIR)/6_eco.odb $(TOP_LATE_COMMON) tools/layout_hooks.tcl flow/vlsu/grid.tcl flow/vlsu/sensor_supply.tcl,$(TOP_LATE_ENV))
$(TOP_DIR)/6_sensor_supply.odb: LAYOUT_TIME_LIMIT = 10800
$(TOP_DIR)/6_sensor_supply.odb: $(TOP_DIR)/sensor_supply.inputs
	$(TOP_LATE_ENV) $(call layout_stage,flow/vlsu/sensor_supply.tcl,$(TOP_DIR)/logs/6_sensor_supply.log)

$(TOP_DIR)/final.inputs: $(TOP_DIR)/6_sensor_supply.odb always
	$(call stage_inputs,$@,$(TOP_DIR)/6_sensor_supply.odb $(TOP_LATE_COMMON) tools/layout_hooks.tcl flow/vlsu/finish.tcl,$(TOP_LATE_ENV))
$(TOP_DIR)/final.def $(TOP_DIR)/final.odb $(TOP_DIR)/final.v &: $(TOP_DIR)/final.inputs
	$(TOP_LATE_ENV) $(call layout_stage,flow/vlsu/finish.tcl,$(TOP_DIR)/logs/7_final.log)

# GDS: the top's DEF with the kit's cells and the partition's GDS; the sensor's
# layout comes from its own team and the memories have none
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(BANK_DIR)/final.gds flow/common/gds_merge.py
	timeout 1800 klayout -zz -r flow/common/gds_merge.py -rd def=$(TOP_DIR)/final.def -rd out=$@ \
	  -rd design=vlsu -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(BANK_VIEWS)/vlsu_bank.lef views/thermal_droop_sensor.lef" \
	  -rd gds="$(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(BANK_DIR)/final.gds" \
	  -rd allow_empty='fake.*|thermal_droop_sensor' -rd blocks=vlsu_bank > $(TOP_DIR)/logs/8_gds.log 2>&1

# feed points for the sign-off's drop analysis, from the power stage; the
# committed copy must match what the grid gives
.PHONY: vlsu-feed-points
vlsu-feed-points: $(TOP_DIR)/2_power.odb flow/vlsu/feed_points.py flow/common/def_supply.py views/thermal_droop_sensor.lef
	python3 flow/vlsu/feed_points.py $(TOP_DIR)/2_power.def views/thermal_droop_sensor.lef $(TOP_DIR)/feed_points.toml
	@cmp -s $(TOP_DIR)/feed_points.toml signoff/vlsu_feed_points.toml || \
	  { echo "signoff/vlsu_feed_points.toml differs from the grid's feed points in $(TOP_DIR)/feed_points.toml"; exit 1; }

# picture of the top's layout for the documents: blocks, and a dot for each placed cell by kind;
# PICTURE_DEF names an earlier stage's DEF while the top has no final layout
PICTURE_DEF ?= $(TOP_DIR)/final.def
.PHONY: vlsu-layout-picture
vlsu-layout-picture: $(PICTURE_DEF) flow/common/cell_picture.py
	python3 flow/common/cell_picture.py --def $(PICTURE_DEF) \
	  --lef $(BANK_VIEWS)/vlsu_bank.lef --lef views/thermal_droop_sensor.lef --out doc/vlsu_layout.png
