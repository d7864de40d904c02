# Layout of the engine and the top through detailed placement

# PNR (the place-and-route command that runs a Tcl script) comes from tools/tools.mk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_PYTHON ?= python3
OPENROAD ?= openroad
ENGINE_PICTURE_RESOLUTION ?= 0.1
TMU_PICTURE_RESOLUTION ?= 0.2
VIEW_CORNERS ?= ss tt ff

ENGINE_NETLIST ?= build/engine/synth/synth.v
ENGINE_SDC ?= constraints/engine.sdc
TMU_NETLIST ?= build/tmu/synth/synth.v
TMU_SDC ?= constraints/tmu.sdc
SENSOR_LEF ?= views/pvt_sensor/pvt_sensor.lef
SENSOR_LIB ?= views/pvt_sensor/pvt_sensor_ss.lib

ENGINE_LAYOUT := build/engine/layout
ENGINE_VIEWS := build/engine/views
TMU_LAYOUT := build/tmu/layout
CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
BANK_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
BANK_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
TABLE_LEF := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
TABLE_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
LAYOUT_SCRIPTS := $(filter-out flow/picture.tcl,$(wildcard flow/*.tcl))

upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# run one stage script with the level's settings
engine_run = echo "layout engine: $(1) $(2)" && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow SETTINGS=$(CURDIR)/flow/engine_settings.tcl \
  NETLIST=$(abspath $(ENGINE_NETLIST)) SDC=$(abspath $(ENGINE_SDC)) LAYOUT_DIR=$(CURDIR)/$(ENGINE_LAYOUT) \
  PLAN_TCL=$(CURDIR)/$(ENGINE_LAYOUT)/floorplan.tcl VIEWS_DIR=$(CURDIR)/$(ENGINE_VIEWS) \
  MACRO_LEFS="$(BANK_LEF)" MACRO_LIBS="$(BANK_LIB)" $(2) \
  $(PNR) flow/$(1).tcl > $(ENGINE_LAYOUT)/$(1)$(3).log 2>&1 || { tail -20 $(ENGINE_LAYOUT)/$(1)$(3).log; exit 1; }

tmu_run = echo "layout tmu: $(1)" && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow SETTINGS=$(CURDIR)/flow/tmu_settings.tcl \
  NETLIST=$(abspath $(TMU_NETLIST)) SDC=$(abspath $(TMU_SDC)) LAYOUT_DIR=$(CURDIR)/$(TMU_LAYOUT) \
  PLAN_TCL=$(CURDIR)/$(TMU_LAYOUT)/floorplan.tcl BLOCK_CHAINS=$(CURDIR)/$(ENGINE_LAYOUT)/chains.tcl \
  MACRO_LEFS="$(TABLE_LEF) $(abspath $(SENSOR_LEF)) $(CURDIR)/$(ENGINE_VIEWS)/tmu_engine.lef" \
  MACRO_LIBS="$(TABLE_LIB) $(abspath $(SENSOR_LIB)) $(CURDIR)/$(ENGINE_VIEWS)/tmu_engine_ss.lib" \
  $(PNR) flow/$(1).tcl > $(TMU_LAYOUT)/$(1).log 2>&1 || { tail -20 $(TMU_LAYOUT)/$(1).log; exit 1; }

picture = echo "layout picture: $(1).png" && PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(2)" PICTURE_DEF=$(1).def PICTURE_PNG=$(1).png \
  PICTURE_RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -exit -no_init flow/picture.tcl > $(1)_picture.log 2>&1 || { tail -20 $(1)_picture.log; exit 1; }

.PHONY: layout layout-engine layout-tmu engine-views layout-pictures layout-check ci-place-engine ci-floorplan-check

# the build's later steps take the placed levels
ENGINE_PLACED := $(ENGINE_LAYOUT)/5_detail.def
TMU_PLACED := $(TMU_LAYOUT)/5_detail.def
EQUIV_NETLIST := $(ENGINE_LAYOUT)/5_detail.v
TMU_ENGINE_VIEW := $(ENGINE_VIEWS)/tmu_engine_ss.lib

layout: layout-engine layout-tmu layout-pictures layout-check

# CI: the engine through detailed placement, then both levels against the floorplan
ci-place-engine: layout-engine

ci-floorplan-check: layout-check

# engine
layout-engine: $(ENGINE_LAYOUT)/5_detail.odb $(ENGINE_LAYOUT)/5_detail_timing.rpt

$(ENGINE_LAYOUT)/floorplan.tcl: $(ENGINE_NETLIST) flow/floorplan.py
	mkdir -p $(ENGINE_LAYOUT)
	$(LAYOUT_PYTHON) flow/floorplan.py engine --netlist $(ENGINE_NETLIST) --lef $(CELL_LEFS) $(BANK_LEF) \
	  --json $(ENGINE_LAYOUT)/floorplan.json --tcl $@

$(ENGINE_LAYOUT)/1_floorplan.odb: $(ENGINE_LAYOUT)/floorplan.tcl $(ENGINE_SDC) $(LAYOUT_SCRIPTS)
	@$(call engine_run,engine_floorplan)

$(ENGINE_LAYOUT)/2_scan.odb: $(ENGINE_LAYOUT)/1_floorplan.odb
	@$(call engine_run,scan_swap)

$(ENGINE_LAYOUT)/3_place.odb: $(ENGINE_LAYOUT)/2_scan.odb
	@$(call engine_run,global_place)

$(ENGINE_LAYOUT)/4_chains.odb: $(ENGINE_LAYOUT)/3_place.odb
	@$(call engine_run,scan_stitch)

$(ENGINE_LAYOUT)/5_detail.odb: $(ENGINE_LAYOUT)/4_chains.odb
	@$(call engine_run,detail_place)

$(ENGINE_LAYOUT)/5_detail.def $(ENGINE_LAYOUT)/5_detail.v: $(ENGINE_LAYOUT)/5_detail.odb

$(ENGINE_LAYOUT)/5_detail_timing.rpt: $(ENGINE_LAYOUT)/5_detail.odb
	@$(call engine_run,report_placed)

# engine views for the top, one session a corner
engine-views: $(ENGINE_VIEWS)/tmu_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS)/tmu_engine_$(corner).lib)

$(ENGINE_VIEWS)/tmu_engine_%.lib: $(ENGINE_LAYOUT)/5_detail.odb
	@mkdir -p $(ENGINE_VIEWS)
	@$(call engine_run,engine_views,CORNER=$(call upper,$*),_$*)

$(ENGINE_VIEWS)/tmu_engine_raw.lef: $(ENGINE_VIEWS)/tmu_engine_ss.lib

$(ENGINE_VIEWS)/tmu_engine.lef: $(ENGINE_VIEWS)/tmu_engine_raw.lef flow/abstract_lef.py
	$(LAYOUT_PYTHON) flow/abstract_lef.py --lef $< --plan $(ENGINE_LAYOUT)/floorplan.json --out $@

# top, synthesized against the engine's slow view
build/tmu/synth/inputs.sha256: $(TMU_ENGINE_VIEW)

layout-tmu: $(TMU_LAYOUT)/5_detail.odb $(TMU_LAYOUT)/5_detail_timing.rpt

$(TMU_LAYOUT)/floorplan.tcl: $(TMU_NETLIST) $(ENGINE_VIEWS)/tmu_engine.lef $(SENSOR_LEF) flow/floorplan.py
	mkdir -p $(TMU_LAYOUT)
	$(LAYOUT_PYTHON) flow/floorplan.py tmu --netlist $(TMU_NETLIST) \
	  --lef $(CELL_LEFS) $(TABLE_LEF) $(SENSOR_LEF) $(ENGINE_VIEWS)/tmu_engine.lef \
	  --engine-plan $(ENGINE_LAYOUT)/floorplan.json --json $(TMU_LAYOUT)/floorplan.json --tcl $@

$(TMU_LAYOUT)/1_floorplan.odb: $(TMU_LAYOUT)/floorplan.tcl $(TMU_SDC) $(ENGINE_VIEWS)/tmu_engine_ss.lib $(SENSOR_LIB) $(LAYOUT_SCRIPTS)
	@$(call tmu_run,tmu_floorplan)

$(TMU_LAYOUT)/2_scan.odb: $(TMU_LAYOUT)/1_floorplan.odb
	@$(call tmu_run,scan_swap)

$(TMU_LAYOUT)/3_place.odb: $(TMU_LAYOUT)/2_scan.odb
	@$(call tmu_run,global_place)

$(TMU_LAYOUT)/4_chains.odb: $(TMU_LAYOUT)/3_place.odb $(ENGINE_LAYOUT)/4_chains.odb
	@$(call tmu_run,scan_stitch)

$(TMU_LAYOUT)/5_detail.odb: $(TMU_LAYOUT)/4_chains.odb
	@$(call tmu_run,detail_place)

$(TMU_LAYOUT)/5_detail.def: $(TMU_LAYOUT)/5_detail.odb

$(TMU_LAYOUT)/5_detail_timing.rpt: $(TMU_LAYOUT)/5_detail.odb
	@$(call tmu_run,report_placed)

# pictures of the placed levels
layout-pictures: $(ENGINE_LAYOUT)/5_detail.png $(TMU_LAYOUT)/5_detail.png

$(ENGINE_LAYOUT)/5_detail.png: $(ENGINE_LAYOUT)/5_detail.odb flow/picture.tcl
	@$(call picture,$(ENGINE_LAYOUT)/5_detail,$(BANK_LEF),$(ENGINE_PICTURE_RESOLUTION))

$(TMU_LAYOUT)/5_detail.png: $(TMU_LAYOUT)/5_detail.odb flow/picture.tcl
	@$(call picture,$(TMU_LAYOUT)/5_detail,$(TABLE_LEF) $(SENSOR_LEF) $(ENGINE_VIEWS)/tmu_engine.lef,$(TMU_PICTURE_RESOLUTION))

# placed design against the floorplan and scan targets
layout-check: $(ENGINE_LAYOUT)/5_detail.odb $(TMU_LAYOUT)/5_detail.odb
	$(LAYOUT_PYTHON) scripts/check_floorplan.py engine --layout $(ENGINE_LAYOUT) --platform $(PLATFORM_DIR)
	$(LAYOUT_PYTHON) scripts/check_floorplan.py tmu --layout $(TMU_LAYOUT) --platform $(PLATFORM_DIR) \
	  --engine-layout $(ENGINE_LAYOUT) --lef $(SENSOR_LEF) $(ENGINE_VIEWS)/tmu_engine.lef
