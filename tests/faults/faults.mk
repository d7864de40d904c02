# Damaged copies of the routed top for the fault runs

include tools/tools.mk

.PHONY: FORCE

# a copy of the top's database with one of the halo faults
build/faults/halo_%.odb: tests/faults/halo_%.tcl FORCE
	@mkdir -p $(@D)
	@DB_IN=build/tmu/layout/final.odb DB_OUT=$@ $(PNR) $< > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	@grep '^halo_' $(@:.odb=.log)
