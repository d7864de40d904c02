# Own checks of the routed unit

include tools/checks_tools.mk

.PHONY: check-flat-timing check-scan-flush check-xprop check-xprop-gates check-slvt check-halo report-gating

CHECKS_DIR ?= build/checks
CHECK_TOP_LAYOUT ?= build/tmu/layout
CHECK_ENGINE_LAYOUT ?= build/engine/layout
CHECK_TOP_NETLIST ?= $(CHECK_TOP_LAYOUT)/final.v
CHECK_ENGINE_NETLIST ?= $(CHECK_ENGINE_LAYOUT)/final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP_LAYOUT)/final.spef
CHECK_ENGINE_SPEF ?= $(CHECK_ENGINE_LAYOUT)/final.spef
CHECK_TOP_DB ?= $(CHECK_TOP_LAYOUT)/final.odb
CHECK_TOP_CHAINS ?= $(CHECK_TOP_LAYOUT)/chains.tcl
CHECK_ENGINES := u_engine0 u_engine1 u_engine2 u_engine3

# report the outcome of a check: $(1) target, $(2) shell status
check_verdict = if [ $(2) = 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL"; exit 1; fi

# flat timing of both levels with their extracted wires, each mode at each corner
FLAT_FUNC_SDC := constraints/scan_off.sdc constraints/tmu.sdc
FLAT_SHIFT_SDC := constraints/tmu_shift.sdc
FLAT_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(abspath views/pvt_sensor/pvt_sensor_%.lib)

# one session: $(1) mode, $(2) corner, $(3) constraints
flat_timing_run = log=$(CHECKS_DIR)/flat_timing/$(1)_$(2).log; echo "check-flat-timing: $(1) mode at $(2)"; \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow CORNER=$(2) MODE=$(1) MODE_SDC="$(abspath $(3))" \
  MACRO_LIBS="$(FLAT_MACRO_LIBS)" TOP_NETLIST=$(abspath $(CHECK_TOP_NETLIST)) ENGINE_NETLIST=$(abspath $(CHECK_ENGINE_NETLIST)) \
  TOP_SPEF=$(abspath $(CHECK_TOP_SPEF)) ENGINE_SPEF=$(abspath $(CHECK_ENGINE_SPEF)) ENGINES="$(CHECK_ENGINES)" \
  REPORT=$(abspath $(CHECKS_DIR)/flat_timing/$(1)_$(2).rpt) $(PNR) scripts/flat_timing.tcl > $$log 2>&1 \
  || status=1; grep '^flat_timing:' $$log || { tail -20 $$log; status=1; }

check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; \
	$(call flat_timing_run,func,SS,$(FLAT_FUNC_SDC)); \
	$(call flat_timing_run,func,FF,$(FLAT_FUNC_SDC)); \
	$(call flat_timing_run,shift,SS,$(FLAT_SHIFT_SDC)); \
	$(call flat_timing_run,shift,FF,$(FLAT_SHIFT_SDC)); \
	$(call check_verdict,$@,$$status)

# Scan shift through every chain of the assembled netlist, with the kit's cell models.
# The kit models its RVT cells alone. The LVT and SLVT cells get renamed copies, which
# leave out the user primitives that all three share.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(wildcard $(CELL_MODEL_DIR)/empty.v)
SCAN_CELL_MODELS := $(foreach tag,R L SL,$(CHECKS_DIR)/cells/cells_$(tag).v)
SCAN_MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv tb/pvt_sensor_env.sv tb/pvt_sensor_model.sv

$(CHECKS_DIR)/cells/cells_%.v: $(CELL_MODEL_FILES)
	@test -n "$(strip $(CELL_MODEL_FILES))" || { echo "check-scan-flush: FAIL, no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@if [ $* = R ]; then cat $(CELL_MODEL_FILES); else sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODEL_FILES); fi > $@

check-scan-flush: $(SCAN_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan
	@for file in $(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_CHAINS); do \
	  test -r $$file || { echo "check-scan-flush: $$file not readable"; echo "$@: FAIL"; exit 1; }; \
	done
	@printf '%s\n' $(GATE_SIM_OPTIONS) $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST) \
	  scripts/tmu_scan_tb.sv > $(CHECKS_DIR)/scan/files.f
	@chains=$$(sed -n 's/^set chain_lengths {\(.*\)}$$/\1/p' $(CHECK_TOP_CHAINS)); \
	if [ $$(echo $$chains | wc -w) != 8 ]; then \
	  echo "check-scan-flush: expected four chains in $(CHECK_TOP_CHAINS), read '$$chains'"; echo "$@: FAIL"; exit 1; \
	fi; \
	plusargs=$$(printf '+chain%s=%s ' $$chains); \
	log=$(CHECKS_DIR)/scan/scan.log; \
	echo "check-scan-flush: shifting $$plusargs at 100 MHz, log $$log"; \
	status=0; \
	$(call simulate,$(CHECKS_DIR)/scan/files.f,tmu_scan_tb,$$plusargs,$$log) || status=1; \
	grep '^scan:' $$log | grep -v ' cycle ' || tail -20 $$log; \
	[ "$$(tail -1 $$log)" = "SCAN PASS" ] || status=1; \
	$(call check_verdict,$@,$$status)

# four-state run of the RTL after both resets, with the macros' models in place of the sensor stub
CHECK_XPROP_RTL ?= $(filter-out views/pvt_sensor/pvt_sensor.v,\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
XPROP_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv tb/pvt_sensor_env.sv tb/pvt_sensor_model.sv

check-xprop:
	@test -n "$(strip $(CHECK_XPROP_RTL))" || { echo "check-xprop: no source list in design.json"; echo "$@: FAIL"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/xprop
	@printf '%s\n' $(CHECK_XPROP_RTL) $(XPROP_MODELS) tests/xprop/tmu_xprop_tb.sv > $(CHECKS_DIR)/xprop/files.f
	@log=$(CHECKS_DIR)/xprop/xprop.log; \
	echo "check-xprop: simulating the RTL, log $$log"; \
	status=0; \
	$(call simulate,$(CHECKS_DIR)/xprop/files.f,tmu_xprop_tb,,$$log) || status=1; \
	grep '^xprop:' $$log || tail -20 $$log; \
	[ "$$(tail -1 $$log)" = "XPROP PASS" ] || status=1; \
	$(call check_verdict,$@,$$status)

# The same four-state run on the routed netlists of both levels with the kit's cell models,
# whose clock-gate latches start unknown like every flop
check-xprop-gates: $(SCAN_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/xprop_gates
	@for file in $(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST); do \
	  test -r $$file || { echo "check-xprop-gates: $$file not readable"; echo "$@: FAIL"; exit 1; }; \
	done
	@printf '%s\n' $(GATE_SIM_OPTIONS) $(SCAN_CELL_MODELS) $(XPROP_MODELS) $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST) \
	  tests/xprop/tmu_xprop_tb.sv > $(CHECKS_DIR)/xprop_gates/files.f
	@log=$(CHECKS_DIR)/xprop_gates/xprop.log; \
	echo "check-xprop-gates: simulating $(CHECK_TOP_NETLIST) and $(CHECK_ENGINE_NETLIST), log $$log"; \
	status=0; \
	$(call simulate,$(CHECKS_DIR)/xprop_gates/files.f,tmu_xprop_tb,,$$log) || status=1; \
	grep '^xprop:' $$log || tail -20 $$log; \
	[ "$$(tail -1 $$log)" = "XPROP PASS" ] || status=1; \
	$(call check_verdict,$@,$$status)

# SLVT share over the top's own cells and every engine copy
SLVT_LIMIT_PCT := 25

check-slvt:
	@echo "check-slvt: counting cells of $(CHECK_TOP_NETLIST) and $(CHECK_ENGINE_NETLIST)"
	@status=0; \
	python3 scripts/vt_share.py --top $(CHECK_TOP_NETLIST) --engine $(CHECK_ENGINE_NETLIST) \
	  --engines $(words $(CHECK_ENGINES)) --limit $(SLVT_LIMIT_PCT) || status=1; \
	$(call check_verdict,$@,$$status)

# cells and wires in the sensor halo of the routed top
SENSOR_HALO_UM := 5.0

check-halo:
	@mkdir -p $(CHECKS_DIR)/halo
	@log=$(CHECKS_DIR)/halo/halo.log; \
	echo "check-halo: $(CHECK_TOP_DB), log $$log"; \
	status=0; \
	DB=$(abspath $(CHECK_TOP_DB)) HALO_UM=$(SENSOR_HALO_UM) $(PNR) scripts/sensor_halo.tcl > $$log 2>&1 || status=1; \
	grep -E '^(sensor_halo:|  )' $$log || { tail -20 $$log; status=1; }; \
	$(call check_verdict,$@,$$status)

# registers behind a clock gate, by module, in the routed netlists
report-gating:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/gating_coverage.py $(CHECK_ENGINE_NETLIST) --level engine | tee $(CHECKS_DIR)/gating.txt
	@python3 scripts/gating_coverage.py $(CHECK_TOP_NETLIST) --level tmu | tee -a $(CHECKS_DIR)/gating.txt
