# Full build and sign-off of both levels

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS ?= $(THREADS)
# --record writes each level's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt

# Record one step's verdict and carry on, so that every miss of a run is known
# The summary keeps the last line of each step's output and its exit status.
define signoff_step
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: $(1)"
	@set -o pipefail; ( $(2) ) 2>&1 | tee $(SIGNOFF_DIR)/$(1).log; \
	  status=$$?; \
	  printf '%-24s exit %-3s %s\n' "$(1)" "$$status" "$$(grep -E 'SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' $(SIGNOFF_DIR)/$(1).log | tail -1)" \
	    >> $(SIGNOFF_SUMMARY)
endef

SIGNOFF_CLUSTER_JOBS ?= 6
CHECKS_JOBS ?= 4

signoff-build: cluster top

# The partition is built first. Its sign-off run then goes beside the top's build, which is
# built one stage at a time; the top's run, the checks and the scan checks follow.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@echo "# make signoff at $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), $$(date -u +%FT%TZ)" > $(SIGNOFF_SUMMARY)
	@$(MAKE) --no-print-directory -j1 cluster
	@$(MAKE) --no-print-directory -j2 signoff-top-build signoff-run-cluster
	@$(MAKE) --no-print-directory -j2 signoff-levels signoff-scan
	@cat $(SIGNOFF_SUMMARY)
	@awk 'NR > 1 && $$3 != 0 { bad = 1 } END { exit bad }' $(SIGNOFF_SUMMARY) || \
	  { echo "signoff: a step failed, see $(SIGNOFF_SUMMARY)"; exit 1; }

signoff-top-build:
	@$(MAKE) --no-print-directory -j1 top

signoff-run-cluster:
	$(call signoff_step,rob_cluster,signoff run signoff/rob_cluster.toml -j $(SIGNOFF_CLUSTER_JOBS) $(SIGNOFF_ARGS))

# The top's run, then the checks that read both levels' sign-off netlists and parasitics
# The top's levels check reads the partition's run, which has ended by now. The checks run
# with -k, so that one failing check leaves the others to run, and in CHECKS_JOBS jobs.
# The top's run reads the bump feed points from its configuration, which must hold the floorplan's.
signoff-levels:
	$(call signoff_step,power_sources,$(FLOW_PYTHON) scripts/power_sources.py \
	  --floorplan $(TOP_RUN_DIR)/power_sources.toml --config signoff/rob_top.toml)
	$(call signoff_step,rob_top,signoff run signoff/rob_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))
	$(call signoff_step,checks,$(MAKE) --no-print-directory -k -j$(CHECKS_JOBS) checks)

# Scan checks read the build folders only, so they run beside the sign-off runs
signoff-scan:
	$(call signoff_step,scan_check,$(MAKE) --no-print-directory scan-check)
	$(call signoff_step,scan_sim,$(MAKE) --no-print-directory scan-sim)

.PHONY: signoff signoff-build signoff-top-build signoff-run-cluster signoff-levels signoff-scan
