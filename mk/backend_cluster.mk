# Partition clock tree, routing, GDS and views

# Stages that build the placed partition; empty to start from a place.odb made elsewhere
CTS_DEPS ?= place-cluster
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CLUSTER_GDS_INPUTS = $(PLATFORM)/KLayout/asap7.lyt $(sort $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds))

cts-cluster: $(CTS_DEPS)
	@$(STAGE) cts-cluster $(CLUSTER_DIR)/cts.stamp \
	  --in flow/cluster/cts.tcl $(COMMON_TCL) $(KIT_DIR)/kit.stamp $(CLUSTER_DIR)/place.odb $(CLUSTER_SDC) \
	  --out $(CLUSTER_DIR)/cts.odb $(CLUSTER_DIR)/cts_report.txt $(CLUSTER_DIR)/clock_latency.txt \
	  -- env SDC=$(CLUSTER_SDC) OUT_DIR=$(CLUSTER_DIR) $(OPENROAD) flow/cluster/cts.tcl

route-cluster: cts-cluster
	@$(STAGE) route-cluster $(CLUSTER_DIR)/route.stamp \
	  --in flow/cluster/route.tcl $(COMMON_TCL) $(KIT_DIR)/kit.stamp $(CLUSTER_DIR)/cts.odb $(CLUSTER_SDC) \
	       $(PLATFORM)/rcx_patterns.rules \
	  --out $(CLUSTER_DIR)/route.odb $(CLUSTER_DIR)/route_report.txt \
	  -- env SDC=$(CLUSTER_SDC) OUT_DIR=$(CLUSTER_DIR) $(OPENROAD) flow/cluster/route.tcl

# Final database, netlist and DEF from the timing ECO, then the GDS
final-cluster: eco-cluster
	@$(STAGE) final-cluster $(CLUSTER_DIR)/final.stamp \
	  --in flow/cluster/final.tcl $(COMMON_TCL) $(KIT_DIR)/kit.stamp $(CLUSTER_DIR)/eco.odb \
	  --out $(CLUSTER_DIR)/final.odb $(CLUSTER_DIR)/final.def $(CLUSTER_DIR)/final.v \
	  -- env OUT_DIR=$(CLUSTER_DIR) $(OPENROAD) flow/cluster/final.tcl
	@$(STAGE) gds-cluster $(CLUSTER_DIR)/gds.stamp \
	  --in flow/common/gds.py $(CLUSTER_DIR)/final.def $(CLUSTER_GDS_INPUTS) \
	  --out $(CLUSTER_DIR)/final.gds \
	  -- $(KLAYOUT_PYTHON) flow/common/gds.py --design rob_cluster --def $(CLUSTER_DIR)/final.def \
	     --work $(CLUSTER_DIR)/gds --out $(CLUSTER_DIR)/final.gds

cluster: final-cluster views-cluster

.PHONY: cts-cluster route-cluster final-cluster cluster
