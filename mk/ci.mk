# Continuous integration

CI_DIR := $(BUILD)/ci

# Bench on the RTL at both levels
# The kit comes first: the configurations name its register-file views without power. The top's
# configuration names the partition's netlist as its gate-level model, which CI has only as the
# synthesized netlist.
CI_TOP_VARS := -D cluster_model=$(BUILD)/rob_cluster/synth.v

ci-bench: kit synth-cluster
	signoff run signoff/rob_top.toml $(CI_TOP_VARS) --only lock,design,bench --out $(CI_DIR)/rob_top_bench
	signoff run signoff/rob_cluster.toml --only lock,design,bench --out $(CI_DIR)/rob_cluster_bench

# Replay the bench's trace through the reference model
ci-model: ci-bench
	python3 model/check_trace.py $(sort $(wildcard $(CI_DIR)/rob_top_bench/bench/run.*.log))

# Mutants
ci-mutants: ci-bench
	signoff run signoff/rob_top.toml $(CI_TOP_VARS) --only mutants --out $(CI_DIR)/rob_top_mutants

# Line and branch coverage at both levels
ci-coverage: ci-bench
	signoff run signoff/rob_top.toml $(CI_TOP_VARS) --only coverage --out $(CI_DIR)/rob_top_coverage
	signoff run signoff/rob_cluster.toml --only coverage --out $(CI_DIR)/rob_cluster_coverage

# Partition through global placement, then the floorplan targets
ci-flow:
	$(MAKE) place-cluster synth-top
	python3 scripts/check_floorplan.py --cluster $(BUILD)/rob_cluster/place.odb
	python3 scripts/check_scan.py --chains $(BUILD)/rob_cluster/scan_chains.txt --odb $(BUILD)/rob_cluster/place.odb

# Early sign-off at every level
ci-early: ci-flow
	signoff run signoff/rob_cluster.toml --early $(BUILD)/rob_cluster/place.odb --out $(CI_DIR)/rob_cluster_early
	signoff run signoff/rob_top.toml $(CI_TOP_VARS) --early $(BUILD)/rob_top/synth.v --out $(CI_DIR)/rob_top_early

ci: ci-bench ci-model ci-mutants ci-coverage ci-flow ci-early

.PHONY: ci ci-bench ci-model ci-mutants ci-coverage ci-flow ci-early
