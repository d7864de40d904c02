# Hand-off of both levels from the signed-off layouts

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff-logs
SIGNOFF_OUT := $(BUILD)/signoff
HANDOFF_CORNERS := ss tt ff
SENSOR_VIEWS := pvt_sensor.lef pvt_sensor_ss.lib pvt_sensor_tt.lib pvt_sensor_ff.lib pvt_sensor.v

# Take the built files by their full path, which no rule of the layout names, so that the
# hand-off never reruns a layout stage. A missing file stops it.
signed = $(abspath $(1))

# constraints of each mode, as sign-off reads them
HANDOFF_MODES := func shift
engine_func_SDC := constraints/scan_off.sdc $(ENGINE_SDC)
engine_shift_SDC := constraints/engine_shift.sdc
tmu_func_SDC := constraints/scan_off.sdc $(TMU_SDC)
tmu_shift_SDC := constraints/tmu_shift.sdc

# each level: its top, supplies, macro views and, for the top, the sensor's own supply
engine_TOP := tmu_engine
engine_SUPPLIES := --supplies VDD VSS
engine_MACRO_LEFS = $(ENGINE_MACRO_LEFS)
engine_MACRO_LIBS = $(ENGINE_MACRO_LIBS)
tmu_TOP := tmu
tmu_SUPPLIES := --supplies VDD VSS VDDS --own u_sensor VDDS
tmu_MACRO_LEFS = $(TMU_MACRO_LEFS)
tmu_MACRO_LIBS = $(TMU_MACRO_LIBS)

HANDOFF_FILES :=
HANDOFF_SOURCES :=

# A hand-off file and the files it is made from (relative to the project): $(1) file, $(2) sources
define handoff_file
HANDOFF_FILES += $(HANDOFF)/$(1)
HANDOFF_SOURCES += $(1)=$(subst $(space),$(comma),$(strip $(2)))
endef

# a view copied as it is: $(1) file, $(2) source
define handoff_copy
$(call handoff_file,$(1),$(2))
$(HANDOFF)/$(1): $(call signed,$(2))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Constraints of one mode and corner, with every budget resolved on the routed level:
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc
$(call handoff_file,$(1)/$($(1)_TOP)_$(2)_$(3).sdc,$($(1)_$(2)_SDC) $(BUILD)/$(1)/layout/final.odb \
  $(SIGNOFF_OUT)/$(1)/parasitics/$(call upper,$(3)).spef)
$(HANDOFF)/$(1)/$($(1)_TOP)_$(2)_$(3).sdc: $(call signed,$(BUILD)/$(1)/layout/final.odb \
  $(SIGNOFF_OUT)/$(1)/parasitics/$(call upper,$(3)).spef) $($(1)_$(2)_SDC) flow/handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "handoff: $$(@F)"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow CORNER=$(call upper,$(3)) MODE=$(2) TOP=$($(1)_TOP) \
	  LAYOUT_DIR=$(call signed,$(BUILD)/$(1)/layout) SPEF=$(call signed,$(SIGNOFF_OUT)/$(1)/parasitics/$(call upper,$(3)).spef) \
	  MODE_SDC="$(abspath $($(1)_$(2)_SDC))" MODE_SDC_NAMES="$($(1)_$(2)_SDC)" OUT=$$(abspath $$@) \
	  MACRO_LEFS="$(abspath $($(1)_MACRO_LEFS))" MACRO_LIBS="$(abspath $($(1)_MACRO_LIBS))" \
	  $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$$(@F).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$$(@F).log; exit 1; }
endef

# Every view of one level: $(1) level
define handoff_level
$(call handoff_copy,$(1)/$($(1)_TOP).gds,$(BUILD)/$(1)/final.gds)
$(call handoff_copy,$(1)/$($(1)_TOP).v,$(BUILD)/$(1)/layout/final.v)
$(call handoff_copy,$(1)/$($(1)_TOP).def,$(BUILD)/$(1)/layout/final.def)
$(call handoff_copy,$(1)/$($(1)_TOP).lef,$(BUILD)/$(1)/views/$($(1)_TOP).lef)

# routed netlist with supply pins, checked as it is written
$(call handoff_file,$(1)/$($(1)_TOP)_pg.v,$(BUILD)/$(1)/layout/final.odb)
$(HANDOFF)/$(1)/$($(1)_TOP)_pg.v: $(call signed,$(BUILD)/$(1)/layout/final.odb) flow/handoff_netlist.tcl scripts/handoff_supplies.py
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "handoff: $$(@F)"
	@LAYOUT_DIR=$(call signed,$(BUILD)/$(1)/layout) OUT=$$(abspath $$@) $(PNR) flow/handoff_netlist.tcl \
	  > $(HANDOFF_LOGS)/$$(@F).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$$(@F).log; exit 1; }
	$(LAYOUT_PYTHON) scripts/handoff_supplies.py $$@ --top $($(1)_TOP) $($(1)_SUPPLIES)

# port budgets beside the constraints
$(1)_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$($(1)_TOP)_$(mode)_$(corner).sdc))
$(call handoff_file,$(1)/$($(1)_TOP)_budgets.csv,$($(1)_func_SDC) $($(1)_shift_SDC))
$(HANDOFF)/$(1)/$($(1)_TOP)_budgets.csv: $$($(1)_HANDOFF_SDC) flow/handoff_budgets.py
	$(LAYOUT_PYTHON) flow/handoff_budgets.py $(foreach mode,$(HANDOFF_MODES),--mode $(mode) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$($(1)_TOP)_$(mode)_$(corner).sdc)) --out $$@
endef

# the views of each corner, then the rest of each level
$(foreach level,engine tmu,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(level)/$($(level)_TOP)_$(corner).lib,$(BUILD)/$(level)/views/$($(level)_TOP)_$(corner).lib))\
  $(eval $(call handoff_copy,$(level)/$($(level)_TOP)_$(corner).spef,$(SIGNOFF_OUT)/$(level)/parasitics/$(call upper,$(corner)).spef))\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))
$(foreach level,engine tmu,$(eval $(call handoff_level,$(level))))
$(foreach view,$(SENSOR_VIEWS),$(eval $(call handoff_copy,pvt_sensor/$(view),views/pvt_sensor/$(view))))

# The manifest is written afresh each time, with the commit and the sign-off runs.
$(HANDOFF)/manifest.json: $(HANDOFF_FILES) flow/handoff_manifest.py FORCE
	@$(LAYOUT_PYTHON) flow/handoff_manifest.py --root $(HANDOFF) --out $@ \
	  --run engine $(SIGNOFF_OUT)/engine/report.json --run tmu $(SIGNOFF_OUT)/tmu/report.json \
	  --judge engine engine --judge tmu tmu --judge pvt_sensor tmu $(HANDOFF_SOURCES)

.PHONY: handoff handoff-check handoff-check-files handoff-check-supplies handoff-check-timing handoff-check-liberty \
  handoff-check-layout

handoff: $(HANDOFF)/manifest.json
	@echo "handoff: $(words $(HANDOFF_FILES)) views and the manifest in $(HANDOFF)"

# Read-back checks of the hand-off, each view as a receiving team would read it. Every check
# runs, and the hand-off fails if one did.
HANDOFF_CHECK_STEPS := handoff-check-files handoff-check-supplies handoff-check-timing handoff-check-liberty handoff-check-layout

handoff-check:
	@failed=0; for step in $(HANDOFF_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "handoff-check: $$step failed"; failed=1; }; \
	done; \
	if [ $$failed = 0 ]; then echo "handoff-check: PASS"; else echo "handoff-check: FAIL"; exit 1; fi

handoff-check-files:
	$(LAYOUT_PYTHON) scripts/handoff_files.py $(HANDOFF)

handoff-check-supplies:
	$(LAYOUT_PYTHON) scripts/handoff_supplies.py $(HANDOFF)/engine/tmu_engine_pg.v --top tmu_engine $(engine_SUPPLIES)
	$(LAYOUT_PYTHON) scripts/handoff_supplies.py $(HANDOFF)/tmu/tmu_pg.v --top tmu $(tmu_SUPPLIES)

STA ?= sta

# Run a read-back session into its log and print its findings. A session that stops
# early fails with a line of its own: $(1) log, $(2) what it reads, $(3) command
read_back = mkdir -p $(HANDOFF_LOGS); status=0; $(3) > $(1) 2>&1 || status=$$?; grep '^handoff-check:' $(1) || true; \
  if [ $$status != 0 ]; then tail -3 $(1) | grep -v '^handoff-check:' || true; \
    echo "handoff-check: $(2) FAIL, see $(1)"; exit 1; fi

# Timing of each level, mode and corner from the hand-off netlist, Liberty, SPEF and
# constraints in OpenSTA, against the signed-off slacks. The functional mode reads the
# netlist with supply pins, the shift mode the plain one. The top takes the engine's and
# the sensor's views from the hand-off.
engine_TIMING_LIBS = $(abspath $(BANK_LIB))
tmu_TIMING_LIBS = $(abspath $(TABLE_LIB) $(HANDOFF)/pvt_sensor/pvt_sensor_%.lib $(HANDOFF)/engine/tmu_engine_%.lib)
func_NETLIST := _pg.v
shift_NETLIST := .v
HANDOFF_TIMING :=

# $(1) level, $(2) mode, $(3) corner
define handoff_timing
HANDOFF_TIMING += handoff-timing-$(1)-$(2)-$(call upper,$(3))
.PHONY: handoff-timing-$(1)-$(2)-$(call upper,$(3))
handoff-timing-$(1)-$(2)-$(call upper,$(3)):
	@$$(call read_back,$(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log,$(1) $(2) $(call upper,$(3)) timing,\
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow CORNER=$(call upper,$(3)) MODE=$(2) LEVEL=$(1) TOP=$($(1)_TOP) \
	  NETLIST=$(HANDOFF)/$(1)/$($(1)_TOP)$($(2)_NETLIST) SPEF=$(HANDOFF)/$(1)/$($(1)_TOP)_$(3).spef \
	  SDC=$(HANDOFF)/$(1)/$($(1)_TOP)_$(2)_$(3).sdc REPORT=$(SIGNOFF_OUT)/$(1)/report.json MACRO_LIBS="$($(1)_TIMING_LIBS)" \
	  $(STA) -no_splash -threads 1 -exit scripts/handoff_timing.tcl)
endef
$(foreach level,engine tmu,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

# Three sessions at a time, each on one thread.
handoff-check-timing:
	@$(MAKE) --no-print-directory -j3 --output-sync=target $(HANDOFF_TIMING)

# each level's own Liberty and the sensor's against their netlist's ports, at every corner
handoff_liberty = $(call read_back,$(HANDOFF_LOGS)/liberty_$(1).log,$(1) Liberty,\
  TOP=$(1) NETLIST=$(2) VIEWS="$(3)" $(STA) -no_splash -threads 1 -exit scripts/handoff_liberty.tcl)

handoff-check-liberty:
	@$(call handoff_liberty,tmu_engine,$(HANDOFF)/engine/tmu_engine.v,$(HANDOFF_CORNERS:%=$(HANDOFF)/engine/tmu_engine_%.lib))
	@$(call handoff_liberty,tmu,$(HANDOFF)/tmu/tmu.v,$(HANDOFF_CORNERS:%=$(HANDOFF)/tmu/tmu_%.lib))
	@$(call handoff_liberty,pvt_sensor,$(HANDOFF)/pvt_sensor/pvt_sensor.v,$(HANDOFF_CORNERS:%=$(HANDOFF)/pvt_sensor/pvt_sensor_%.lib))

# LEF and GDS of each level against its DEF, and the sensor's LEF against its stub and Liberty
handoff_layout = $(LAYOUT_PYTHON) scripts/handoff_layout.py --technology $(LAYER_MAP) --tech-lef $(TECH_LEF)

handoff-check-layout:
	$(handoff_layout) --top tmu_engine --lef $(HANDOFF)/engine/tmu_engine.lef --def $(HANDOFF)/engine/tmu_engine.def \
	  --gds $(HANDOFF)/engine/tmu_engine.gds
	$(handoff_layout) --top tmu --lef $(HANDOFF)/tmu/tmu.lef --def $(HANDOFF)/tmu/tmu.def --gds $(HANDOFF)/tmu/tmu.gds
	$(handoff_layout) --top pvt_sensor --lef $(HANDOFF)/pvt_sensor/pvt_sensor.lef --stub $(HANDOFF)/pvt_sensor/pvt_sensor.v \
	  --supplies VDDS VSS --lib $(HANDOFF_CORNERS:%=$(HANDOFF)/pvt_sensor/pvt_sensor_%.lib)
