# Layout of the engine and the top

# PNR (the place-and-route command that runs a Tcl script) and the stamp macro come from the build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
MAGICK ?= magick
PICTURE_RESOLUTION ?= 0.1
SMALL_PICTURE_HEIGHT ?= 700
VIEW_CORNERS ?= ss tt ff

ENGINE_NETLIST ?= build/engine/synth/synth.v
ENGINE_SDC ?= constraints/engine.sdc
TMU_NETLIST ?= build/tmu/synth/synth.v
TMU_SDC ?= constraints/tmu.sdc
SENSOR_LEF ?= views/pvt_sensor/pvt_sensor.lef
SENSOR_LIB ?= views/pvt_sensor/pvt_sensor_%.lib

ENGINE_LAYOUT := build/engine/layout
ENGINE_VIEWS := build/engine/views
ENGINE_GDS := build/engine/final.gds
TMU_LAYOUT := build/tmu/layout
TMU_VIEWS := build/tmu/views
TMU_GDS := build/tmu/final.gds

# platform files
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
RC_FILES := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SDC_HELPER := /opt/signoff/sdc.tcl
BANK_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
BANK_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
TABLE_LEF := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
TABLE_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
ENGINE_LEF := $(ENGINE_VIEWS)/tmu_engine.lef
ENGINE_LIB := $(ENGINE_VIEWS)/tmu_engine_%.lib

# Liberty files of one corner (SS, TT or FF), as flow/libraries.tcl reads them, with the
# macro views $(2), in which % stands for the corner in lower case
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
corner_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib)) $(subst %,$(call lower,$(1)),$(2))

ENGINE_MACRO_LEFS := $(BANK_LEF)
ENGINE_MACRO_LIBS := $(BANK_LIB)
TMU_MACRO_LEFS = $(TABLE_LEF) $(SENSOR_LEF) $(ENGINE_LEF)
TMU_MACRO_LIBS = $(TABLE_LIB) $(SENSOR_LIB) $(ENGINE_LIB)

# run one stage script with the level's settings: $(1) script, $(2) more settings, $(3) log suffix,
# $(4) output folder if not the layout's
engine_run = echo "layout engine: $(1) $(2)" && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow \
  SETTINGS=$(CURDIR)/flow/engine_settings.tcl ROUTE_SETTINGS=$(CURDIR)/flow/engine_route_settings.tcl NETLIST=$(abspath $(ENGINE_NETLIST)) SDC=$(abspath $(ENGINE_SDC)) \
  LAYOUT_DIR=$(CURDIR)/$(or $(4),$(ENGINE_LAYOUT)) PLAN_TCL=$(CURDIR)/$(ENGINE_LAYOUT)/floorplan.tcl VIEWS_DIR=$(CURDIR)/$(ENGINE_VIEWS) \
  MACRO_LEFS="$(abspath $(ENGINE_MACRO_LEFS))" MACRO_LIBS="$(abspath $(ENGINE_MACRO_LIBS))" $(2) \
  $(PNR) flow/$(1).tcl > $(or $(4),$(ENGINE_LAYOUT))/$(1)$(3).log 2>&1 || { tail -20 $(or $(4),$(ENGINE_LAYOUT))/$(1)$(3).log; exit 1; }

tmu_run = echo "layout tmu: $(1) $(2)" && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow \
  SETTINGS=$(CURDIR)/flow/tmu_settings.tcl ROUTE_SETTINGS=$(CURDIR)/flow/tmu_route_settings.tcl NETLIST=$(abspath $(TMU_NETLIST)) SDC=$(abspath $(TMU_SDC)) \
  LAYOUT_DIR=$(CURDIR)/$(TMU_LAYOUT) PLAN_TCL=$(CURDIR)/$(TMU_LAYOUT)/floorplan.tcl VIEWS_DIR=$(CURDIR)/$(TMU_VIEWS) \
  BLOCK_CHAINS=$(CURDIR)/$(ENGINE_LAYOUT)/chains.tcl \
  MACRO_LEFS="$(abspath $(TMU_MACRO_LEFS))" MACRO_LIBS="$(abspath $(TMU_MACRO_LIBS))" $(2) \
  $(PNR) flow/$(1).tcl > $(TMU_LAYOUT)/$(1)$(3).log 2>&1 || { tail -20 $(TMU_LAYOUT)/$(1)$(3).log; exit 1; }

# Inputs that every stage of a level reads: its scripts and settings, constraints, technology,
# cells and macros. From hold repair on, the fast corner joins the slow one, and
# the final stage adds the typical corner.
layout_common = flow/libraries.tcl flow/checks.tcl flow/timing.tcl $(wildcard tools/hooks/*.tcl) flow/$(1)_settings.tcl $($(2)_SDC) $(SDC_HELPER) \
  $(TECH_LEF) $(CELL_LEFS) $(RC_FILES) $($(2)_MACRO_LEFS) $(foreach corner,$(3),$(call corner_libs,$(corner),$($(2)_MACRO_LIBS)))

# One stage: its stamp over the inputs' content, and the outputs that one run of the script writes.
# $(1) level, $(2) LEVEL, $(3) outputs without their folder, $(4) script, $(5) inputs, $(6) corners
define layout_stage
$$($(2)_LAYOUT)/$(basename $(firstword $(3))).sha256: FORCE $(5) $$(call layout_common,$(1),$(2),$(6))
	$$(call stamp,$(5) flow/$(4).tcl $$(call layout_common,$(1),$(2),$(6)),$(4) $(6))

$(addprefix $$($(2)_LAYOUT)/,$(3)) &: $$($(2)_LAYOUT)/$(basename $(firstword $(3))).sha256
	@$$(call $(1)_run,$(4))
endef

.PHONY: layout layout-engine layout-tmu engine-views tmu-views layout-pictures layout-check layout-check-routed layout-check-files layout-check-routed-files layout-clocks ci-place-engine ci-floorplan-check

# the build's later steps take the placed levels
ENGINE_PLACED := $(ENGINE_LAYOUT)/5_detail.def
TMU_PLACED := $(TMU_LAYOUT)/5_detail.def
EQUIV_NETLIST := $(ENGINE_LAYOUT)/5_detail.v
TMU_ENGINE_VIEW := $(ENGINE_VIEWS)/tmu_engine_ss.lib

layout: layout-engine engine-views layout-tmu tmu-views layout-pictures layout-check layout-check-routed layout-clocks

# CI: the engine through detailed placement, then both levels against the floorplan
ci-place-engine: $(ENGINE_LAYOUT)/5_detail.odb $(ENGINE_LAYOUT)/5_detail_timing.rpt

ci-floorplan-check: layout-check

# engine, from the floorplan to the GDS
layout-engine: $(ENGINE_LAYOUT)/5_detail_timing.rpt $(ENGINE_LAYOUT)/final.odb $(ENGINE_GDS)

$(ENGINE_LAYOUT)/floorplan.sha256: FORCE $(ENGINE_NETLIST)
	$(call stamp,$(ENGINE_NETLIST) flow/floorplan.py $(CELL_LEFS) $(BANK_LEF),engine)

$(ENGINE_LAYOUT)/floorplan.tcl $(ENGINE_LAYOUT)/floorplan.json &: $(ENGINE_LAYOUT)/floorplan.sha256
	$(LAYOUT_PYTHON) flow/floorplan.py engine --netlist $(ENGINE_NETLIST) --lef $(CELL_LEFS) $(BANK_LEF) \
	  --json $(ENGINE_LAYOUT)/floorplan.json --tcl $(ENGINE_LAYOUT)/floorplan.tcl

$(eval $(call layout_stage,engine,ENGINE,1_floorplan.odb 1_floorplan.def,engine_floorplan,\
  $(ENGINE_LAYOUT)/floorplan.tcl $(ENGINE_NETLIST) flow/engine_pdn.tcl,SS))
$(eval $(call layout_stage,engine,ENGINE,2_scan.odb 2_scan.def,scan_swap,$(ENGINE_LAYOUT)/1_floorplan.odb flow/scan.tcl,SS))
$(eval $(call layout_stage,engine,ENGINE,3_place.odb 3_place.def 3_place.utilization,global_place,$(ENGINE_LAYOUT)/2_scan.odb,SS))
$(eval $(call layout_stage,engine,ENGINE,4_chains.odb 4_chains.def chains.tcl,scan_stitch,$(ENGINE_LAYOUT)/3_place.odb flow/scan.tcl,SS))
$(eval $(call layout_stage,engine,ENGINE,5_detail.odb 5_detail.def 5_detail.v,detail_place,$(ENGINE_LAYOUT)/4_chains.odb flow/spares.tcl,SS))
$(eval $(call layout_stage,engine,ENGINE,5_detail_timing.rpt 5_detail_failing.rpt,report_placed,$(ENGINE_LAYOUT)/5_detail.odb,SS))
$(eval $(call layout_stage,engine,ENGINE,6_clock.odb 6_clock.def,clock_tree,$(ENGINE_LAYOUT)/5_detail.odb flow/clock.tcl flow/engine_route_settings.tcl,SS))
$(eval $(call layout_stage,engine,ENGINE,7_hold.odb 7_hold.def,hold,$(ENGINE_LAYOUT)/6_clock.odb flow/engine_route_settings.tcl,SS FF))
$(eval $(call layout_stage,engine,ENGINE,8_global_route.odb 8_global_route.def,global_route,$(ENGINE_LAYOUT)/7_hold.odb flow/engine_route_settings.tcl,SS FF))
$(eval $(call layout_stage,engine,ENGINE,9_route.odb 9_route.def,detail_route,$(ENGINE_LAYOUT)/8_global_route.odb flow/engine_route_settings.tcl,SS FF))
$(eval $(call layout_stage,engine,ENGINE,final.odb final.def final.v final_timing.rpt final_failing.rpt,final,\
  $(ENGINE_LAYOUT)/9_route.odb flow/engine_route_settings.tcl,SS TT FF))

# GDS from the routed DEF, in KLayout with the platform's layer map, cells kept as instances and
# the banks as black boxes, since the platform has no layout for them
gds_stream = echo "layout gds: $(2)" && $(KLAYOUT) -zz -r flow/stream_gds.py -rd def=$(1) -rd out=$(2) -rd tech=$(LAYER_MAP) \
  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(3))" -rd gds="$(abspath $(CELL_GDS))" -rd blocks="$(abspath $(4))" \
  -rd black_boxes="$(5)" \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

$(ENGINE_GDS).sha256: FORCE $(ENGINE_LAYOUT)/final.def
	$(call stamp,$(ENGINE_LAYOUT)/final.def flow/stream_gds.py $(LAYER_MAP) $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS) $(BANK_LEF),gds)

$(ENGINE_GDS): $(ENGINE_GDS).sha256
	@$(call gds_stream,$(ENGINE_LAYOUT)/final.def,$@,$(BANK_LEF),,fakeram_256x128)

# Metal-only ECO of the released engine: the change list ECO_CHANGES maps new gates onto
# spares of the routed database ECO_START, and only the touched nets are routed again. The
# start is read as it stands and never rebuilt from here.
ENGINE_ECO := build/engine/eco
ECO_START ?= $(ENGINE_LAYOUT)/final.odb
ECO_CHANGES ?= flow/engine_eco_changes.tcl
ECO_OUTPUTS := final.odb final.def final.v final.spef final_timing.rpt final_failing.rpt rerouted_nets.txt

.PHONY: eco-engine
eco-engine: $(addprefix $(ENGINE_ECO)/,$(ECO_OUTPUTS)) $(ENGINE_ECO)/final.gds

ECO_HOOKS := $(wildcard tools/hooks/eco/*.tcl)

$(ENGINE_ECO)/eco.sha256: FORCE $(ECO_CHANGES) flow/eco.tcl flow/eco_edits.tcl $(ECO_HOOKS) $(call layout_common,engine,ENGINE,SS TT FF)
	@test -f $(ECO_START) || { echo "eco: no start database $(ECO_START)"; exit 1; }
	$(call stamp,$(ECO_START) $(ECO_CHANGES) flow/eco.tcl flow/eco_edits.tcl flow/engine_route_settings.tcl $(ECO_HOOKS) \
	  $(call layout_common,engine,ENGINE,SS TT FF),eco)

$(addprefix $(ENGINE_ECO)/,$(ECO_OUTPUTS)) &: $(ENGINE_ECO)/eco.sha256
	@$(call engine_run,eco,ECO_START=$(abspath $(ECO_START)) ECO_CHANGES=$(abspath $(ECO_CHANGES)),,$(ENGINE_ECO))

$(ENGINE_ECO)/final.gds.sha256: FORCE $(ENGINE_ECO)/final.def
	$(call stamp,$(ENGINE_ECO)/final.def flow/stream_gds.py $(LAYER_MAP) $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS) $(BANK_LEF),gds)

$(ENGINE_ECO)/final.gds: $(ENGINE_ECO)/final.gds.sha256
	@$(call gds_stream,$(ENGINE_ECO)/final.def,$@,$(BANK_LEF),,fakeram_256x128)

# Engine views for the top from the routed engine: the abstract, and each corner's timing
# view in a session of its own, since a session with several corners gives every view the
# slow corner's delays.
engine-views: $(ENGINE_LEF) $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS)/tmu_engine_$(corner).lib)

define engine_view
$(ENGINE_VIEWS)/tmu_engine_$(1).sha256: FORCE $(ENGINE_LAYOUT)/final.odb $$(call layout_common,engine,ENGINE,$(call upper,$(1)))
	$$(call stamp,$(ENGINE_LAYOUT)/final.odb flow/views.tcl $$(call layout_common,engine,ENGINE,$(call upper,$(1))),$(1))

$(ENGINE_VIEWS)/tmu_engine_$(1).lib $(ENGINE_VIEWS)/tmu_engine_views_$(1).sdc &: $(ENGINE_VIEWS)/tmu_engine_$(1).sha256
	@$$(call engine_run,views,CORNER=$(call upper,$(1)) VIEW_NAME=tmu_engine,_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call engine_view,$(corner))))

$(ENGINE_VIEWS)/tmu_engine_raw.sha256: FORCE $(ENGINE_LAYOUT)/final.odb
	$(call stamp,$(ENGINE_LAYOUT)/final.odb flow/abstract.tcl $(call layout_common,engine,ENGINE,SS),abstract)

$(ENGINE_VIEWS)/tmu_engine_raw.lef: $(ENGINE_VIEWS)/tmu_engine_raw.sha256
	@$(call engine_run,abstract,ABSTRACT_LEF=$(CURDIR)/$@)

$(ENGINE_VIEWS)/tmu_engine.sha256: FORCE $(ENGINE_VIEWS)/tmu_engine_raw.lef $(ENGINE_LAYOUT)/floorplan.json
	$(call stamp,$(ENGINE_VIEWS)/tmu_engine_raw.lef $(ENGINE_LAYOUT)/floorplan.json flow/abstract_lef.py,lef)

$(ENGINE_LEF): $(ENGINE_VIEWS)/tmu_engine.sha256
	$(LAYOUT_PYTHON) flow/abstract_lef.py --lef $(ENGINE_VIEWS)/tmu_engine_raw.lef --plan $(ENGINE_LAYOUT)/floorplan.json --out $@

# top, synthesized against the engine's slow view, with the engines as hardened macros
build/tmu/synth/inputs.sha256: $(TMU_ENGINE_VIEW)

layout-tmu: $(TMU_LAYOUT)/5_detail_timing.rpt $(TMU_LAYOUT)/final.odb $(TMU_GDS)

$(TMU_LAYOUT)/floorplan.sha256: FORCE $(TMU_NETLIST) $(ENGINE_LEF) $(ENGINE_LAYOUT)/floorplan.json
	$(call stamp,$(TMU_NETLIST) $(ENGINE_LEF) $(ENGINE_LAYOUT)/floorplan.json $(SENSOR_LEF) $(TABLE_LEF) $(CELL_LEFS) flow/floorplan.py,tmu)

$(TMU_LAYOUT)/floorplan.tcl $(TMU_LAYOUT)/floorplan.json &: $(TMU_LAYOUT)/floorplan.sha256
	$(LAYOUT_PYTHON) flow/floorplan.py tmu --netlist $(TMU_NETLIST) --lef $(CELL_LEFS) $(TABLE_LEF) $(SENSOR_LEF) $(ENGINE_LEF) \
	  --engine-plan $(ENGINE_LAYOUT)/floorplan.json --json $(TMU_LAYOUT)/floorplan.json --tcl $(TMU_LAYOUT)/floorplan.tcl

TMU_ENGINE_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS)/tmu_engine_$(corner).lib)
$(eval $(call layout_stage,tmu,TMU,1_floorplan.odb 1_floorplan.def power_sources.toml,tmu_floorplan,\
  $(TMU_LAYOUT)/floorplan.tcl $(TMU_NETLIST) $(TMU_ENGINE_VIEWS) flow/tmu_pdn.tcl flow/sensor_supply.tcl flow/power_sources.tcl,SS))
$(eval $(call layout_stage,tmu,TMU,2_scan.odb 2_scan.def,scan_swap,$(TMU_LAYOUT)/1_floorplan.odb flow/scan.tcl,SS))
$(eval $(call layout_stage,tmu,TMU,3_place.odb 3_place.def 3_place.utilization,global_place,$(TMU_LAYOUT)/2_scan.odb,SS))
$(eval $(call layout_stage,tmu,TMU,4_chains.odb 4_chains.def chains.tcl,scan_stitch,$(TMU_LAYOUT)/3_place.odb flow/scan.tcl $(ENGINE_LAYOUT)/chains.tcl,SS))
$(eval $(call layout_stage,tmu,TMU,5_detail.odb 5_detail.def 5_detail.v,detail_place,$(TMU_LAYOUT)/4_chains.odb flow/spares.tcl,SS))
$(eval $(call layout_stage,tmu,TMU,5_detail_timing.rpt 5_detail_failing.rpt,report_placed,$(TMU_LAYOUT)/5_detail.odb,SS))
$(eval $(call layout_stage,tmu,TMU,6_clock.odb 6_clock.def,clock_tree,$(TMU_LAYOUT)/5_detail.odb flow/clock.tcl flow/tmu_route_settings.tcl flow/clock_root.tcl,SS))
$(eval $(call layout_stage,tmu,TMU,7_hold.odb 7_hold.def,hold,$(TMU_LAYOUT)/6_clock.odb flow/tmu_route_settings.tcl,SS FF))
$(eval $(call layout_stage,tmu,TMU,8_global_route.odb 8_global_route.def,global_route,$(TMU_LAYOUT)/7_hold.odb flow/tmu_route_settings.tcl,SS FF))
$(eval $(call layout_stage,tmu,TMU,9_route.odb 9_route.def,detail_route,$(TMU_LAYOUT)/8_global_route.odb flow/tmu_route_settings.tcl,SS FF))
$(eval $(call layout_stage,tmu,TMU,final.odb final.def final.v final_timing.rpt final_failing.rpt,final,\
  $(TMU_LAYOUT)/9_route.odb flow/tmu_route_settings.tcl,SS TT FF))

# The top's GDS takes in the engines' own; the head tables and the sensor stay black boxes.
$(TMU_GDS).sha256: FORCE $(TMU_LAYOUT)/final.def $(ENGINE_GDS) $(ENGINE_LEF)
	$(call stamp,$(TMU_LAYOUT)/final.def $(ENGINE_GDS) flow/stream_gds.py $(LAYER_MAP) $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS) \
	  $(TMU_MACRO_LEFS),gds)

$(TMU_GDS): $(TMU_GDS).sha256
	@$(call gds_stream,$(TMU_LAYOUT)/final.def,$@,$(TMU_MACRO_LEFS),$(ENGINE_GDS),fakeram7_2048x39 pvt_sensor)

# Top views for hand-off from the routed top: the abstract, and each corner's timing view in
# a session of its own, over the engines' views of that corner
TMU_LEF := $(TMU_VIEWS)/tmu.lef
tmu-views: $(TMU_LEF) $(foreach corner,$(VIEW_CORNERS),$(TMU_VIEWS)/tmu_$(corner).lib)

define tmu_view
$(TMU_VIEWS)/tmu_$(1).sha256: FORCE $(TMU_LAYOUT)/final.odb $$(call layout_common,tmu,TMU,$(call upper,$(1)))
	$$(call stamp,$(TMU_LAYOUT)/final.odb flow/views.tcl $$(call layout_common,tmu,TMU,$(call upper,$(1))),$(1))

$(TMU_VIEWS)/tmu_$(1).lib $(TMU_VIEWS)/tmu_views_$(1).sdc &: $(TMU_VIEWS)/tmu_$(1).sha256
	@$$(call tmu_run,views,CORNER=$(call upper,$(1)) VIEW_NAME=tmu,_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call tmu_view,$(corner))))

$(TMU_VIEWS)/tmu.sha256: FORCE $(TMU_LAYOUT)/final.odb
	$(call stamp,$(TMU_LAYOUT)/final.odb flow/abstract.tcl $(call layout_common,tmu,TMU,SS),abstract)

$(TMU_LEF): $(TMU_VIEWS)/tmu.sha256
	@$(call tmu_run,abstract,ABSTRACT_LEF=$(CURDIR)/$@)

# Pictures of the placed and routed levels, with a small copy of the top's for the README.
# The picture is drawn fine enough that the cells of the top show, and scaled down after.
picture = echo "layout picture: $(1).png" && PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(2)" PICTURE_DEF=$(1).def PICTURE_PNG=$(1).png \
  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -threads 4 -exit -no_init flow/picture.tcl > $(1)_picture.log 2>&1 || { tail -20 $(1)_picture.log; exit 1; }

small_picture = $(MAGICK) $(1).png -resize x$(SMALL_PICTURE_HEIGHT) $(1)_small.png

PICTURES := $(foreach stage,5_detail final,$(ENGINE_LAYOUT)/$(stage).png $(TMU_LAYOUT)/$(stage).png $(TMU_LAYOUT)/$(stage)_small.png)
layout-pictures: $(PICTURES)

define layout_picture
$(1)/$(2).png.sha256: FORCE $(1)/$(2).def
	$$(call stamp,$(1)/$(2).def flow/picture.tcl $(TECH_LEF) $(CELL_LEFS) $(3),$(PICTURE_RESOLUTION) $(SMALL_PICTURE_HEIGHT))

$(1)/$(2).png $(1)/$(2)_small.png &: $(1)/$(2).png.sha256
	@$$(call picture,$(1)/$(2),$(3))
	@$$(call small_picture,$(1)/$(2))
endef
$(foreach stage,5_detail final,$(eval $(call layout_picture,$(ENGINE_LAYOUT),$(stage),$(ENGINE_MACRO_LEFS))))
$(foreach stage,5_detail final,$(eval $(call layout_picture,$(TMU_LAYOUT),$(stage),$(TMU_MACRO_LEFS))))

# Clock insertion and skew of each routed level at each corner. The top's report counts each
# engine's flops and banks at the engine's own latency behind its clock pin.
clock_report = echo "clock report: $(2) $(3)" && CORNER=$(call upper,$(3)) DB=$(CURDIR)/$(1)/final.odb ROUTED=1 \
  OUT=$(CURDIR)/$(1)/clock_$(3).json $(4) $(PNR) scripts/clock_report.tcl > $(1)/clock_report_$(3).log 2>&1 \
  && grep -v '^read \|^\[\|^generated-by' $(1)/clock_report_$(3).log || { tail -20 $(1)/clock_report_$(3).log; exit 1; }

layout-clocks: $(foreach corner,$(VIEW_CORNERS),$(ENGINE_LAYOUT)/clock_$(corner).json $(TMU_LAYOUT)/clock_$(corner).json)

define layout_clocks
$(ENGINE_LAYOUT)/clock_$(1).sha256: FORCE $(ENGINE_LAYOUT)/final.odb
	$$(call stamp,$(ENGINE_LAYOUT)/final.odb scripts/clock_report.tcl $$(call layout_common,engine,ENGINE,$(call upper,$(1))),$(1))

$(ENGINE_LAYOUT)/clock_$(1).json: $(ENGINE_LAYOUT)/clock_$(1).sha256
	@$$(call clock_report,$(ENGINE_LAYOUT),engine,$(1),PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow \
	  SDC=$(abspath $(ENGINE_SDC)) MACRO_LEFS="$(abspath $(ENGINE_MACRO_LEFS))" MACRO_LIBS="$(abspath $(ENGINE_MACRO_LIBS))")

$(TMU_LAYOUT)/clock_$(1).sha256: FORCE $(TMU_LAYOUT)/final.odb $(ENGINE_LAYOUT)/clock_$(1).json
	$$(call stamp,$(TMU_LAYOUT)/final.odb $(ENGINE_LAYOUT)/clock_$(1).json scripts/clock_report.tcl \
	  $$(call layout_common,tmu,TMU,$(call upper,$(1))),$(1))

$(TMU_LAYOUT)/clock_$(1).json: $(TMU_LAYOUT)/clock_$(1).sha256
	@$$(call clock_report,$(TMU_LAYOUT),tmu,$(1),PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow \
	  SDC=$(abspath $(TMU_SDC)) MACRO_LEFS="$(abspath $(TMU_MACRO_LEFS))" MACRO_LIBS="$(abspath $(TMU_MACRO_LIBS))" \
	  BLOCK_CLOCKS="tmu_engine $(CURDIR)/$(ENGINE_LAYOUT)/clock_%.json")
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call layout_clocks,$(corner))))

# placed and routed levels against the floorplan and scan targets
layout-check: $(ENGINE_LAYOUT)/5_detail.def $(TMU_LAYOUT)/5_detail.def $(ENGINE_LAYOUT)/chains.tcl $(ENGINE_LEF)
	@$(MAKE) --no-print-directory layout-check-files

# the routed levels against the same targets, with the chains through the tree and the repairs
layout-check-routed: $(ENGINE_LAYOUT)/final.def $(TMU_LAYOUT)/final.def $(ENGINE_LAYOUT)/chains.tcl $(ENGINE_LEF)
	@$(MAKE) --no-print-directory layout-check-routed-files

# The same checks on the files as they stand, which never start a layout stage. The sign-off's
# faults run these in a copy that holds only the files that they name.
layout-check-files:
	$(LAYOUT_PYTHON) scripts/check_floorplan.py engine --layout $(ENGINE_LAYOUT) --platform $(PLATFORM_DIR)
	$(LAYOUT_PYTHON) scripts/check_floorplan.py tmu --layout $(TMU_LAYOUT) --platform $(PLATFORM_DIR) \
	  --engine-layout $(ENGINE_LAYOUT) --lef $(SENSOR_LEF) $(ENGINE_LEF)

layout-check-routed-files:
	$(LAYOUT_PYTHON) scripts/check_floorplan.py engine --layout $(ENGINE_LAYOUT) --platform $(PLATFORM_DIR) \
	  --def $(ENGINE_LAYOUT)/final.def
	$(LAYOUT_PYTHON) scripts/check_floorplan.py tmu --layout $(TMU_LAYOUT) --platform $(PLATFORM_DIR) \
	  --engine-layout $(ENGINE_LAYOUT) --lef $(SENSOR_LEF) $(ENGINE_LEF) --def $(TMU_LAYOUT)/final.def
