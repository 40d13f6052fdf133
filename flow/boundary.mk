include flow/common/common.mk

# the partition's boundary budget from the routed top (doc/floorplan.rst, Boundary budget). make boundary-table
# measures the top and writes the committed table; make boundary-budget writes the committed constraints from it;
# make boundary-check holds both, and the sign-off configuration's port entries, to what the scripts write now
BOUNDARY_BUILD = build/checks/boundary
BOUNDARY_TABLE = constraints/budget/tfm_partition_boundary_table.txt
# the same measure of the current routed top, which must lie inside the budget
BOUNDARY_MEASURED = constraints/budget/tfm_partition_boundary_measured.txt
# every partition input's transition, as the partition's views bound it
BOUNDARY_MAX_TRANSITION = $(PARTITION_INPUT_MAX_TRANSITION)
BOUNDARY_MODES = func shift capture
# the top's routed layout and the partition's view that it was built against
BOUNDARY_TOP_NETLIST = build/tfm_top/final.v
BOUNDARY_TOP_SPEF = build/tfm_top/tfm_top_slow.spef
BOUNDARY_PARTITION_LIB = $(TOP_PARTITION_LIB)
boundary_libs = $(call check_libs,slow) $(BOUNDARY_PARTITION_LIB)

$(BOUNDARY_BUILD)/%.txt: $(BOUNDARY_TOP_NETLIST) $(BOUNDARY_TOP_SPEF) $(BOUNDARY_PARTITION_LIB) scripts/boundary_loads.tcl \
		scripts/hierarchical_design.tcl \
		constraints/tfm_top_%.sdc
	@mkdir -p $(dir $@)
	@CHECK_LIBS="$(boundary_libs)" CHECK_TOP_NETLIST=$(BOUNDARY_TOP_NETLIST) CHECK_TOP_SPEF=$(BOUNDARY_TOP_SPEF) \
	CHECK_SDC=constraints/tfm_top_$*.sdc CHECK_MODE=$* CHECK_CORNER=slow BOUNDARY_OUT=$@ \
	$(call pnr_check,scripts/boundary_loads.tcl,$(BOUNDARY_BUILD)/$*.log) || { tail -5 $(BOUNDARY_BUILD)/$*.log; exit 1; }
	@tail -1 $(BOUNDARY_BUILD)/$*.log

boundary_table = $(PYTHON) scripts/boundary_table.py table --raw $(foreach mode,$(BOUNDARY_MODES),$(BOUNDARY_BUILD)/$(mode).txt) \
	--modes $(BOUNDARY_MODES) --source "$(notdir $(BOUNDARY_TOP_NETLIST)) and $(notdir $(BOUNDARY_TOP_SPEF))" --out $1

.PHONY: boundary-table boundary-budget boundary-check boundary-check-bad boundary-check-damaged boundary-timing-damaged \
	boundary-timing-bad boundary-inside-damaged
boundary-table: $(foreach mode,$(BOUNDARY_MODES),$(BOUNDARY_BUILD)/$(mode).txt)
	$(call boundary_table,$(BOUNDARY_MEASURED))

boundary-budget:
	$(PYTHON) scripts/boundary_table.py budget --liberty $(CELL_LIB_slow) --table $(BOUNDARY_TABLE) --out $(PARTITION_BOUNDARY_SDC)

# the committed measure equals what the scripts write from the routed top and lies inside the budget, the budget's
# constraints equal what its table gives, and the configuration's [[timing.port]] entries carry the same loads and drivers
boundary_inside = $(PYTHON) scripts/boundary_table.py inside --table $1 --budget-table $(BOUNDARY_TABLE) \
	--max-transition $(BOUNDARY_MAX_TRANSITION)
boundary-check: $(foreach mode,$(BOUNDARY_MODES),$(BOUNDARY_BUILD)/$(mode).txt)
	@$(call boundary_table,$(BOUNDARY_BUILD)/table.txt)
	@diff $(BOUNDARY_MEASURED) $(BOUNDARY_BUILD)/table.txt || { echo "FAIL boundary: the committed measure is not the routed top's"; exit 1; }
	@$(call boundary_inside,$(BOUNDARY_MEASURED))
	@$(PYTHON) scripts/boundary_table.py budget --liberty $(CELL_LIB_slow) --table $(BOUNDARY_TABLE) --out $(BOUNDARY_BUILD)/budget.sdc
	@diff $(PARTITION_BOUNDARY_SDC) $(BOUNDARY_BUILD)/budget.sdc || { echo "FAIL boundary: the committed budget is not the table's"; exit 1; }
	@$(PYTHON) scripts/boundary_table.py check --liberty $(CELL_LIB_slow) --table $(BOUNDARY_TABLE) --sdc $(PARTITION_BOUNDARY_SDC) --config signoff/tfm_partition.toml

# a configuration whose tx_delay_out_data entry keeps the old 20 fF must fail
boundary-check-damaged:
	@mkdir -p $(BOUNDARY_BUILD)
	@sed -f tests/cases/boundary_bad/damage.sed signoff/tfm_partition.toml > $(BOUNDARY_BUILD)/damaged.toml
	@! cmp -s signoff/tfm_partition.toml $(BOUNDARY_BUILD)/damaged.toml
	@$(PYTHON) scripts/boundary_table.py check --liberty $(CELL_LIB_slow) --table $(BOUNDARY_TABLE) --sdc $(PARTITION_BOUNDARY_SDC) --config $(BOUNDARY_BUILD)/damaged.toml

boundary-check-bad:
	@mkdir -p $(BOUNDARY_BUILD)
	@$(call expect_failure,boundary-check-damaged,$(BOUNDARY_BUILD)/bad.log,FAIL boundary budget: output group tx_delay_out_data)
	@$(call expect_failure,boundary-inside-damaged,$(BOUNDARY_BUILD)/inside_bad.log,FAIL boundary inside: (output partial_sum|input scan_in))

# a measure with one partial sum loaded past its budget and one scan input above the bound must fail
boundary-inside-damaged:
	@mkdir -p $(BOUNDARY_BUILD)
	@sed -f tests/cases/boundary_bad/inside.sed $(BOUNDARY_MEASURED) > $(BOUNDARY_BUILD)/inside_damaged.txt
	@! cmp -s $(BOUNDARY_MEASURED) $(BOUNDARY_BUILD)/inside_damaged.txt
	@$(call boundary_inside,$(BOUNDARY_BUILD)/inside_damaged.txt)

# worst setup and hold in every mode at slow and fast, flat and with the partitions as views, over all paths and
# over the paths out of the partitions' outputs, from the sessions of make hierarchy-timing
BOUNDARY_TIMING = $(CHECKS_BUILD)/boundary_timing

.PHONY: boundary-timing
boundary-timing: hierarchy-sessions
	@mkdir -p $(BOUNDARY_TIMING)
	@$(PYTHON) scripts/boundary_table.py timing --folder $(HIERARCHY_BUILD) --modes $(HIERARCHY_MODES) \
		--corners $(HIERARCHY_CORNERS) --out $(BOUNDARY_TIMING)/summary.txt

# a summary with one negative hold slack must fail
boundary-timing-damaged:
	@$(PYTHON) scripts/boundary_table.py timing --summary tests/cases/boundary_bad/timing_summary.txt

boundary-timing-bad:
	@mkdir -p $(BOUNDARY_BUILD)
	@$(call expect_failure,boundary-timing-damaged,$(BOUNDARY_BUILD)/timing_bad.log,FAIL boundary timing: negative slack)

# the partition's abstract against release 1.6's: the same size, pins and obstructions; only the
# antenna figures of the pins may change. A copy with one pin moved must fail
RELEASE_1_6 = 4bb47d9
.PHONY: abstract-check abstract-check-damaged abstract-check-bad
abstract-check: handoff-partition
	@$(PYTHON) scripts/compare_abstract.py --commit $(RELEASE_1_6) --path views/tfm_partition/tfm_partition.lef \
		--after $(HANDOFF_DIR)/tfm_partition/tfm_partition.lef

abstract-check-damaged:
	@mkdir -p $(BOUNDARY_BUILD)
	@sed -f tests/cases/abstract_bad/damage.sed $(HANDOFF_DIR)/tfm_partition/tfm_partition.lef > $(BOUNDARY_BUILD)/damaged.lef
	@! cmp -s $(HANDOFF_DIR)/tfm_partition/tfm_partition.lef $(BOUNDARY_BUILD)/damaged.lef
	@$(PYTHON) scripts/compare_abstract.py --commit $(RELEASE_1_6) --path views/tfm_partition/tfm_partition.lef \
		--after $(BOUNDARY_BUILD)/damaged.lef

abstract-check-bad:
	@mkdir -p $(BOUNDARY_BUILD)
	@$(call expect_failure,abstract-check-damaged,$(BOUNDARY_BUILD)/abstract_bad.log,FAIL abstract: pin cfg_rdata\[3\])
