# Top clock tree, routing and final layout

# Partition views for the back end; the routed partition's views replace the placed ones
CLUSTER_LIB_FF ?= $(CLUSTER_VIEWS)/rob_cluster_FF.lib
CLUSTER_LATENCY ?= $(BUILD)/rob_cluster/clock_latency.txt
CLUSTER_GDS ?= $(BUILD)/rob_cluster/final.gds

# Stages that build the inputs; empty them to run on a copied placement
TOP_CTS_DEPS ?= place-top

TOP_BACKEND_ENV = $(TOP_ENV) CLUSTER_LIB_FF=$(CLUSTER_LIB_FF) CLUSTER_LATENCY=$(CLUSTER_LATENCY) \
  CLUSTER_GDS=$(CLUSTER_GDS) THREADS=$(TOP_THREADS)
TOP_BACKEND_VIEWS = flow/top/corners.tcl $(TOP_COMMON) $(TOP_SDC) $(CLUSTER_LEF) $(CLUSTER_LIB_SS) $(CLUSTER_LIB_FF)

cts-top: $(TOP_CTS_DEPS)
	@$(TOP_STAGE) cts-top $(TOP_RUN_DIR)/cts.stamp \
	  --in flow/top/cts.tcl $(TOP_BACKEND_VIEWS) $(CLUSTER_LATENCY) $(TOP_RUN_DIR)/place.odb \
	  --out $(TOP_RUN_DIR)/cts.odb $(TOP_RUN_DIR)/cts_report.txt \
	  -- $(TOP_BACKEND_ENV) $(TOP_OPENROAD) flow/top/cts.tcl

# Hold repair in the shift mode, whose reset removal the functional constraints leave unchecked
TOP_SHIFT_SDC ?= constraints/rob_top.shift.sdc

hold-test-top: cts-top
	@$(TOP_STAGE) hold-test-top $(TOP_RUN_DIR)/hold_test.stamp \
	  --in flow/top/hold_test.tcl $(TOP_BACKEND_VIEWS) $(TOP_SHIFT_SDC) $(TOP_RUN_DIR)/cts.odb \
	  --out $(TOP_RUN_DIR)/hold_test.odb $(TOP_RUN_DIR)/hold_test_report.txt \
	  -- $(TOP_BACKEND_ENV) SDC=$(TOP_SHIFT_SDC) $(TOP_OPENROAD) flow/top/hold_test.tcl

route-top: hold-test-top
	@$(TOP_STAGE) route-top $(TOP_RUN_DIR)/route.stamp \
	  --in flow/top/route.tcl $(TOP_BACKEND_VIEWS) $(TOP_RUN_DIR)/hold_test.odb \
	  --out $(TOP_RUN_DIR)/route.odb $(TOP_RUN_DIR)/route_report.txt \
	  -- $(TOP_BACKEND_ENV) $(TOP_OPENROAD) flow/top/route.tcl

# Timing ECO rounds on the routed top: sizing, threshold swap and slew repeaters on the extracted
# parasitics, changed nets routed again and extracted, until setup and slew are met or a round
# gains too little (eco_rounds.sh)
TOP_ECO_ROUNDS ?= 4

eco-top: route-top
	@$(TOP_STAGE) eco-top $(TOP_RUN_DIR)/eco.stamp \
	  --in flow/top/eco.tcl flow/top/eco_rounds.sh $(TOP_BACKEND_VIEWS) $(TOP_RUN_DIR)/route.odb \
	       $(TOP_RUN_DIR)/route.spef $(TOP_RUN_DIR)/route_report.txt $(TOP_RUN_DIR)/route_drc.rpt \
	  --out $(TOP_RUN_DIR)/eco.odb $(TOP_RUN_DIR)/eco.spef $(TOP_RUN_DIR)/eco_report.txt \
	  -- $(TOP_BACKEND_ENV) flow/top/eco_rounds.sh $(TOP_ECO_ROUNDS) -- $(TOP_OPENROAD) flow/top/eco.tcl

# Clock ECO on the timing ECO's database: clock nets that the router detoured routed again, then
# hold restored (clock_eco.tcl); its result is kept only when it is no worse (clock_eco.sh)
clock-eco-top: eco-top
	@$(TOP_STAGE) clock-eco-top $(TOP_RUN_DIR)/clock_eco.stamp \
	  --in flow/top/clock_eco.tcl flow/top/clock_eco.sh flow/top/eco.tcl $(TOP_BACKEND_VIEWS) \
	       $(TOP_RUN_DIR)/eco.odb $(TOP_RUN_DIR)/eco.spef \
	  --out $(TOP_RUN_DIR)/clock_eco.odb $(TOP_RUN_DIR)/clock_eco.spef $(TOP_RUN_DIR)/clock_eco_report.txt \
	  -- $(TOP_BACKEND_ENV) IN_ODB=$(TOP_RUN_DIR)/eco.odb IN_SPEF=$(TOP_RUN_DIR)/eco.spef \
	     flow/top/clock_eco.sh $(TOP_OPENROAD) flow/top/clock_eco.tcl

# Hold in shift at the partitions' input pins, to a margin for flat timing (input_hold.tcl), on the
# clock ECO's database; its result is kept only when it gains and breaks nothing (input_hold.sh)
input-hold-top: clock-eco-top
	@$(TOP_STAGE) input-hold-top $(TOP_RUN_DIR)/input_hold.stamp \
	  --in flow/top/input_hold.tcl flow/top/input_hold.sh flow/top/clock_eco.tcl flow/top/eco.tcl $(TOP_BACKEND_VIEWS) \
	       $(TOP_SHIFT_SDC) $(TOP_RUN_DIR)/clock_eco.odb $(TOP_RUN_DIR)/clock_eco.spef \
	  --out $(TOP_RUN_DIR)/input_hold/input_hold.odb $(TOP_RUN_DIR)/input_hold/input_hold.spef \
	       $(TOP_RUN_DIR)/input_hold/input_hold_report.txt \
	  -- $(TOP_BACKEND_ENV) OUT_DIR=$(TOP_RUN_DIR)/input_hold IN_ODB=$(TOP_RUN_DIR)/clock_eco.odb \
	     IN_SPEF=$(TOP_RUN_DIR)/clock_eco.spef SHIFT_SDC=$(TOP_SHIFT_SDC) flow/top/input_hold.sh $(TOP_OPENROAD)

final-top: input-hold-top
	@$(TOP_STAGE) final-top $(TOP_RUN_DIR)/final.stamp \
	  --in flow/top/final.tcl flow/common/gds.py flow/common/checks.tcl $(TOP_BACKEND_VIEWS) $(TOP_RUN_DIR)/input_hold/input_hold.odb $(CLUSTER_GDS) \
	  --out $(TOP_RUN_DIR)/final.odb $(TOP_RUN_DIR)/final.def $(TOP_RUN_DIR)/final.v $(TOP_RUN_DIR)/final.gds \
	  -- $(TOP_BACKEND_ENV) $(TOP_OPENROAD) flow/top/final.tcl

top: final-top

.PHONY: cts-top hold-test-top route-top eco-top clock-eco-top input-hold-top final-top top
