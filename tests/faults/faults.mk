# Halo faults in the routed top

include tools/tools.mk

.PHONY: halo_cell halo_wire

TOP_DB ?= build/tmu/layout/final.odb

# damage the database in place, in the copy that the fault run makes
halo_cell halo_wire:
	@log=$(dir $(TOP_DB))$@.log; \
	DB=$(TOP_DB) $(PNR) tests/faults/$@.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	grep '^halo_' $$log
