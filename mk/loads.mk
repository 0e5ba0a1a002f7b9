# Partition head loads from the routed top

HEAD_LOADS_RUN ?=
HEAD_LOADS_SDC := $(foreach mode,func shift capture bist,constraints/rob_cluster.$(mode).sdc)

# The loads are written into the partition SDCs, so the partition and then the top build again.
head-loads:
	@test -n "$(HEAD_LOADS_RUN)" || { echo "head-loads: give HEAD_LOADS_RUN=NAME, the run that built $(TOP_RUN_DIR)" >&2; exit 1; }
	$(TOP_BACKEND_ENV) ODB=$(TOP_RUN_DIR)/input_hold/input_hold.odb SPEF=$(TOP_RUN_DIR)/input_hold/input_hold.spef OUT=$(TOP_RUN_DIR)/head_loads.csv \
	  $(TOP_OPENROAD) scripts/head_loads.tcl
	$(FLOW_PYTHON) scripts/head_loads.py --loads $(TOP_RUN_DIR)/head_loads.csv --run $(HEAD_LOADS_RUN) $(HEAD_LOADS_SDC)

.PHONY: head-loads
