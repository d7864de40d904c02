# Tool command lines

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# slow cell libraries, LVT first
SLOW_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# stop a stage that needs the libraries when the platform has none
need_platform = $(if $(strip $(SLOW_CELL_LIBS)),,$(error no slow ASAP7 cell libraries under $(PLATFORM_DIR)))

# list words for a job file
empty :=
space := $(empty) $(empty)
comma := ,
quoted = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

# synthesis: $(1) top, $(2) file list, $(3) SDC, $(4) output folder, $(5) black boxes, $(6) macro Liberty,
# $(7) list of registers without a clock gate
synthesize = gatesyn tools/synth.tcl top=$(1) files=$(2) sdc=$(3) out=$(4) platform=$(PLATFORM_DIR) \
  blackbox="$(strip $(5))" macros="$(strip $(6))" ungated="$(strip $(7))" > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }

# summary line of a synthesis log
synthesis_summary = grep -h 'FLOW-040' $(1)/synth.log

# equivalence reference: $(1) top, $(2) RTL files, $(3) Liberty, $(4) ports the netlist lacks, $(5) output
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
  --findings $(5).findings -o $(5) $(2) > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }

# equivalence job from the template: $(1) top, $(2) clocks, $(3) Liberty, $(4) seconds, $(5) job file
equivalence_job = sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(call quoted,$(2))|" \
  -e "s|@LIBRARIES@|$(call quoted,$(3))|" -e "s|@BUDGET@|$(4)|" tools/equivalence/job.yaml.in > $(5)

# Run the check in the job's real folder, since the checker refuses a path through
# a link and inputs in its working folder: $(1) folder
equivalence = cd "$$(realpath $(1))" && start=$$SECONDS && status=0 \
  && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } \
  && tail -5 eqcheck.out && echo "equivalence: exit $$status after $$((SECONDS - start)) s" && exit $$status

# place and route: the command that runs one stage script of the layout flow
PNR := TOOL_HOOKS=$(CURDIR)/tools/hooks laypnr -exit

# bench run in the simulator: $(1) file list, $(2) top, $(3) plusargs, $(4) log
simulate = poppy sim -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1
