# Clearwater-TMU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all synth-engine synth-tmu model model-test sim sim-walkers equiv-engine early-engine early-tmu ci ci-bench signoff FORCE

all: synth-engine synth-tmu

include tools/tools.mk
-include flow/layout.mk
-include scripts/checks.mk

# Read the source list of a level from its design file, and stop when it has none.
design_files = $(or $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),\
  $(error no source list in $(1)))

# A stage depends on a stamp that holds the hash of its inputs' content and of the words that shape it.
# The stamp is written only when the hash changes, so that a stage reruns when its inputs change and
# never for a new date alone. $(1) files, $(2) words
define stamp
	$(need_platform)@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "$@: no input files"; exit 1; }
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$(@D): inputs changed"; fi
endef

# engine synthesis
ENGINE_SYNTH := $(BUILD)/engine/synth
ENGINE_RTL = $(call design_files,designs/engine.json)
ENGINE_SDC := constraints/engine.sdc
ENGINE_MACROS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

$(ENGINE_SYNTH)/inputs.sha256: FORCE
	$(call stamp,designs/engine.json $(ENGINE_RTL) $(ENGINE_SDC) $(ENGINE_MACROS) $(SLOW_CELL_LIBS) \
	  tools/synth.tcl tools/tools.mk,tmu_engine)

$(ENGINE_SYNTH)/synth.v: $(ENGINE_SYNTH)/inputs.sha256
	@echo "synthesis of tmu_engine"
	@printf '%s\n' $(ENGINE_RTL) > $(ENGINE_SYNTH)/files.f
	@$(call synthesize,tmu_engine,$(ENGINE_SYNTH)/files.f,$(ENGINE_SDC),$(ENGINE_SYNTH),,$(ENGINE_MACROS))
	@$(call synthesis_summary,$(ENGINE_SYNTH))

synth-engine: $(ENGINE_SYNTH)/synth.v

# top synthesis, with the engine as a black box unless its timing view is given
TMU_SYNTH := $(BUILD)/tmu/synth
TMU_RTL = $(call design_files,design.json)
TMU_SDC := constraints/tmu.sdc
TMU_UNGATED := designs/tmu_ungated.txt
TMU_ENGINE_VIEW ?=
SENSOR_VIEW := $(wildcard views/pvt_sensor/pvt_sensor_ss.lib)
TMU_MACROS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SENSOR_VIEW) $(TMU_ENGINE_VIEW)
TMU_BOXES = $(if $(TMU_ENGINE_VIEW),,tmu_engine) $(if $(SENSOR_VIEW),,pvt_sensor)

$(TMU_SYNTH)/inputs.sha256: FORCE
	$(call stamp,design.json $(TMU_RTL) $(TMU_SDC) $(TMU_UNGATED) $(TMU_MACROS) $(SLOW_CELL_LIBS) \
	  tools/synth.tcl tools/tools.mk,tmu $(TMU_BOXES))

$(TMU_SYNTH)/synth.v: $(TMU_SYNTH)/inputs.sha256
	@echo "synthesis of tmu, black boxes: $(strip $(TMU_BOXES))"
	@printf '%s\n' $(TMU_RTL) > $(TMU_SYNTH)/files.f
	@$(call synthesize,tmu,$(TMU_SYNTH)/files.f,$(TMU_SDC),$(TMU_SYNTH),$(TMU_BOXES),$(TMU_MACROS),$(TMU_UNGATED))
	@$(call synthesis_summary,$(TMU_SYNTH))

synth-tmu: $(TMU_SYNTH)/synth.v

# engine equivalence, of the synthesized netlist unless the flow names a later one
ENGINE_EQUIV := $(BUILD)/engine/equiv
EQUIV_NETLIST ?= $(ENGINE_SYNTH)/synth.v
EQUIV_BUDGET_S := 3600

$(ENGINE_EQUIV)/inputs.sha256: FORCE $(ENGINE_SYNTH)/synth.v $(EQUIV_NETLIST)
	$(call stamp,designs/engine.json $(ENGINE_RTL) $(ENGINE_SYNTH)/synth.v $(EQUIV_NETLIST) $(ENGINE_MACROS) \
	  $(SLOW_CELL_LIBS) tools/equivalence/job.yaml.in tools/equivalence/remove_ports.py tools/tools.mk,$(EQUIV_NETLIST))

$(ENGINE_EQUIV)/passed: $(ENGINE_EQUIV)/inputs.sha256
	@echo "equivalence of $(EQUIV_NETLIST) with the engine's RTL"
	@rm -rf $(ENGINE_EQUIV)/in $@
	@mkdir -p $(ENGINE_EQUIV)/in
	@$(call reference,tmu_engine,$(ENGINE_RTL),$(SLOW_CELL_LIBS) $(ENGINE_MACROS),scan_out,$(ENGINE_EQUIV)/in/ref.v)
	@python3 tools/equivalence/remove_ports.py $(EQUIV_NETLIST) tmu_engine $(ENGINE_EQUIV)/in/net.v scan_out
	@cp -r $(ENGINE_SYNTH)/hints $(ENGINE_EQUIV)/in/hints
	@$(call equivalence_job,tmu_engine,clk,$(SLOW_CELL_LIBS) $(ENGINE_MACROS),$(EQUIV_BUDGET_S),$(ENGINE_EQUIV)/job.yaml)
	@$(call equivalence,$(ENGINE_EQUIV))
	@touch $@

equiv-engine: $(ENGINE_EQUIV)/passed

# protocol models, outside CI
model:
	model/murphi/run.sh $(BUILD)/model

# testbench runs in the simulator, with the macros' models in place of the sensor stub
SIM := $(BUILD)/sim
SIM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv tb/pvt_sensor_model.sv
SIM_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Each run is one entry of the bench list, which may hold several plusargs.
sim:
	@mkdir -p $(SIM)
	@printf '%s\n' $(filter-out views/pvt_sensor/pvt_sensor.v,$(TMU_RTL)) $(SIM_BENCH) $(SIM_MODELS) > $(SIM)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM)/runs.txt
	@failed=0; while read -r test; do \
	  name=$$(echo "$${test#+test=}" | sed 's/ +then=/_then_/; s/ .*//'); \
	  if $(call simulate,$(SIM)/files.f,tmu_tb,$$test,$(SIM)/$$name.log) < /dev/null \
	     && [ "$$(tail -1 $(SIM)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "sim $$name: pass"; \
	  else \
	    echo "sim $$name: FAIL, see $(SIM)/$$name.log"; failed=1; \
	  fi; \
	done < $(SIM)/runs.txt; exit $$failed

# Engine bench at each walker count. The engine takes four or five walkers, so a run at
# eight passes only if elaboration refuses it, before the bench prints its first line.
SIM_WALKERS := $(BUILD)/sim-walkers
SIM_WALKERS_REFUSAL := tmu_engine: WALKERS is 8, and the engine takes 4 or 5

sim-walkers:
	@mkdir -p $(SIM_WALKERS)
	@printf '%s\n' $(ENGINE_RTL) tb/models/fakeram_256x128.sv tb/tmu_engine_tb.sv > $(SIM_WALKERS)/files.f
	@failed=0; for walkers in 4 5; do \
	  log=$(SIM_WALKERS)/walkers_$$walkers.log; \
	  if $(call simulate,$(SIM_WALKERS)/files.f,tmu_engine_tb,+test=bank_contention -G WALKERS=$$walkers,$$log) < /dev/null \
	     && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "sim-walkers walkers_$$walkers: pass"; \
	  else \
	    echo "sim-walkers walkers_$$walkers: FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	log=$(SIM_WALKERS)/walkers_8.log; \
	if $(call simulate,$(SIM_WALKERS)/files.f,tmu_engine_tb,+test=bank_contention -G WALKERS=8,$$log) < /dev/null; then \
	  echo "sim-walkers walkers_8: FAIL, the run at eight walkers elaborated and passed, see $$log"; failed=1; \
	elif grep -q '^tmu_engine_tb:' $$log || ! grep -qF '$(SIM_WALKERS_REFUSAL)' $$log; then \
	  echo "sim-walkers walkers_8: FAIL, the run at eight walkers was not refused at elaboration, see $$log"; failed=1; \
	else \
	  echo "sim-walkers walkers_8: pass, refused"; \
	fi; exit $$failed

# constraints and taps before routing, on the placed layout where the flow gives one
ENGINE_PLACED ?= $(ENGINE_SYNTH)/synth.v
TMU_PLACED ?= $(TMU_SYNTH)/synth.v

early-engine: $(ENGINE_PLACED)
	signoff run signoff/engine.toml --early $<

early-tmu: $(TMU_PLACED)
	signoff run signoff/tmu.toml --early $<

# CI sequence. The layout flow gives ci-place-engine (the engine through placement) and
# ci-floorplan-check (both levels against the floorplan and scan targets). The top's early run
# takes its placed layout and the engine's views of every corner. The bench checks share no
# files with the other steps, so they run beside them and their log is printed at the end.
CI_STEPS ?= model-test sim-walkers synth-engine ci-place-engine equiv-engine early-engine engine-views synth-tmu ci-floorplan-check early-tmu

ci:
	@mkdir -p $(BUILD)
	@echo "ci: ci-bench, beside the other steps"
	@$(MAKE) --no-print-directory ci-bench > $(BUILD)/ci-bench.log 2>&1 & bench=$$!; \
	failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; failed=1; break; }; \
	done; \
	wait $$bench || { echo "ci: ci-bench failed"; failed=1; }; \
	cat $(BUILD)/ci-bench.log; \
	exit $$failed

# Both levels' bench runs side by side, since each spends most of its time compiling the bench
# on a few cores. Each log is printed once its run has ended.
CI_BENCH_CHECKS := lock,design,bench,coverage,mutants

ci-bench:
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/engine.toml --only $(CI_BENCH_CHECKS) --out $(BUILD)/signoff/engine-ci \
	  > $(BUILD)/signoff/engine-ci.log 2>&1 & engine=$$!; \
	signoff run signoff/tmu.toml --only $(CI_BENCH_CHECKS) --out $(BUILD)/signoff/tmu-ci \
	  > $(BUILD)/signoff/tmu-ci.log 2>&1 & top=$$!; \
	failed=0; \
	wait $$engine || failed=1; cat $(BUILD)/signoff/engine-ci.log; \
	wait $$top || failed=1; cat $(BUILD)/signoff/tmu-ci.log; \
	exit $$failed

# reference model tests
model-test:
	python3 -m pytest -q model


# whole sign-off, the engine first, after every level is rebuilt to its layout
# (SIGNOFF_FLAGS=--release applies the release bars)
SIGNOFF_BUILDS ?= synth-engine synth-tmu layout
SIGNOFF_FLAGS ?=

OWN_CHECKS ?= check-flat-timing check-scan-flush check-xprop check-xprop-gates check-slvt check-halo layout-clocks layout-check

signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILDS)
	signoff run signoff/engine.toml $(SIGNOFF_FLAGS)
	signoff run signoff/tmu.toml $(SIGNOFF_FLAGS)
	@failed=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; failed=1; }; \
	done; exit $$failed

FORCE:

include flow/handoff.mk
