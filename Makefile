PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

-include tools/tools.mk
-include flow/partition.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/fill_timing.mk
-include flow/boundary.mk
-include flow/power.mk

.PHONY: ci model-test cases cases-check bench early layout-checks

# what CI runs
ci: model-test cases-check bench layout-checks early

model-test:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/gen_cases.py

# generated cases must equal what the model writes now
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r tests/cases build/cases-check --exclude="*_bad" --exclude=read_views

bench:
	$(SIGNOFF) run signoff/tfm_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-bench/tfm_top
	$(SIGNOFF) run signoff/tfm_partition.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-bench/tfm_partition

# placement of both levels with their checks; the damaged copy must fail
layout-checks: place-partition equivalence-partition views-partition gds-partition place-top check-floorplan
	@if $(MAKE) --no-print-directory check-floorplan-bad > build/check-floorplan-bad.log 2>&1; then \
		echo "the floorplan check passed a damaged layout"; exit 1; \
	else \
		echo "the floorplan check failed the damaged layout, as it must"; \
	fi

early: place-partition place-top
	$(SIGNOFF) run signoff/tfm_partition.toml -j $(JOBS) --early build/tfm_partition/placed.def --out build/signoff-early/tfm_partition
	$(SIGNOFF) run signoff/tfm_top.toml -j $(JOBS) --early build/tfm_top/placed.def --out build/signoff-early/tfm_top

# every level to GDS, the whole sign-off of each, the project checks and the hand-off views; every step runs and the
# verdict comes last.
# SIGNOFF_ARGS=--record renews the recorded figures in runs/signoff.csv
.PHONY: signoff signoff-top extra-rules-top
signoff-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/fill.gds $(TOP_VIEWS) handoff-top
	$(SIGNOFF) run signoff/tfm_top.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/tfm_top

# the drop in the scan-shift workload, a variant of the power and drop checks of each level
SCAN_WORKLOAD = -D workload=test=scan -D from=shift_start_ns -D to=shift_end_ns -D mode=shift
.PHONY: scan-ir scan-ir-partition scan-ir-top
scan-ir: scan-ir-partition scan-ir-top
scan-ir-partition: $(PARTITION_BUILD)/fill.gds
	$(SIGNOFF) run signoff/tfm_partition.toml -j $(JOBS) --only power,ir $(SCAN_WORKLOAD) --out build/signoff-scan-ir/tfm_partition
scan-ir-top: $(TOP_BUILD)/fill.gds
	$(SIGNOFF) run signoff/tfm_top.toml -j $(JOBS) --only power,ir $(SCAN_WORKLOAD) --out build/signoff-scan-ir/tfm_top

# the kit's extra rules once on the filled top, which its configuration leaves out as at a release: a copy of the
# configuration without that line, with time-outs EXTRA_RULES_PATIENCE times as long
EXTRA_RULES_CONFIG = build/signoff-extra/tfm_top.toml
EXTRA_RULES_PATIENCE ?= 8
extra-rules-top: $(TOP_BUILD)/fill.gds
	@mkdir -p $(dir $(EXTRA_RULES_CONFIG))
	@sed -e '/^extra_rules = false$$/d' -e '1i patience = $(EXTRA_RULES_PATIENCE)' signoff/tfm_top.toml > $(EXTRA_RULES_CONFIG)
	@! grep -q extra_rules $(EXTRA_RULES_CONFIG)
	$(SIGNOFF) run $(EXTRA_RULES_CONFIG) -j $(JOBS) --only drc --out build/signoff-extra/tfm_top

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-partition || status=1; \
	$(MAKE) --no-print-directory TOP_REBUILD_PARTITION=1 signoff-top || status=1; \
	$(MAKE) --no-print-directory scan-ir || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	$(MAKE) --no-print-directory project-checks-bad || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory read-views || status=1; \
	$(MAKE) --no-print-directory read-views-bad || status=1; \
	$(MAKE) --no-print-directory compare-views || status=1; \
	exit $$status

# the release bars at both levels, then the same project checks and the hand-off manifests
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS="--release $(SIGNOFF_ARGS)"
