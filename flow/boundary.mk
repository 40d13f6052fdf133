include flow/common/common.mk

# the partition's boundary budget from the routed top (doc/floorplan.rst, Boundary budget). make boundary-table
# measures the top and writes the committed table; make boundary-budget writes the committed constraints from it;
# make boundary-check holds both, and the sign-off configuration's port entries, to what the scripts write now
BOUNDARY_BUILD = build/checks/boundary
BOUNDARY_TABLE = constraints/budget/tfm_partition_boundary_table.txt
BOUNDARY_MODES = func shift capture
# the top's routed layout and the partition's view that it was built against
BOUNDARY_TOP_NETLIST = build/tfm_top/eco_supply.v
BOUNDARY_TOP_SPEF = build/tfm_top/eco_supply_slow.spef
BOUNDARY_PARTITION_LIB = build/tfm_partition/tfm_partition_slow.lib
boundary_libs = $(CELL_LIB_slow) $(foreach size,1024x64 256x32 512x32,$(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(SRAM_CORNER_slow).lib) \
	$(BOUNDARY_PARTITION_LIB)

$(BOUNDARY_BUILD)/%.txt: $(BOUNDARY_TOP_NETLIST) $(BOUNDARY_TOP_SPEF) $(BOUNDARY_PARTITION_LIB) scripts/boundary_loads.tcl \
		constraints/tfm_top_%.sdc
	@mkdir -p $(dir $@)
	@CHECK_LIBS="$(boundary_libs)" CHECK_TOP_NETLIST=$(BOUNDARY_TOP_NETLIST) CHECK_TOP_SPEF=$(BOUNDARY_TOP_SPEF) \
	CHECK_SDC=constraints/tfm_top_$*.sdc CHECK_MODE=$* CHECK_CORNER=slow BOUNDARY_OUT=$@ \
	$(call pnr_check,scripts/boundary_loads.tcl,$(BOUNDARY_BUILD)/$*.log) || { tail -5 $(BOUNDARY_BUILD)/$*.log; exit 1; }
	@tail -1 $(BOUNDARY_BUILD)/$*.log

boundary_table = $(PYTHON) scripts/boundary_table.py table --raw $(foreach mode,$(BOUNDARY_MODES),$(BOUNDARY_BUILD)/$(mode).txt) \
	--modes $(BOUNDARY_MODES) --source "$(notdir $(BOUNDARY_TOP_NETLIST)) and $(notdir $(BOUNDARY_TOP_SPEF))" --out $1

.PHONY: boundary-table boundary-budget boundary-check boundary-check-bad boundary-check-damaged boundary-timing-damaged \
	boundary-timing-bad
boundary-table: $(foreach mode,$(BOUNDARY_MODES),$(BOUNDARY_BUILD)/$(mode).txt)
	$(call boundary_table,$(BOUNDARY_TABLE))

boundary-budget:
	$(PYTHON) scripts/boundary_table.py budget --table $(BOUNDARY_TABLE) --out $(PARTITION_BOUNDARY_SDC)

# the committed table and constraints equal what the scripts write from the routed top, and the configuration's
# [[timing.port]] entries carry the same loads and drivers
boundary-check: $(foreach mode,$(BOUNDARY_MODES),$(BOUNDARY_BUILD)/$(mode).txt)
	@$(call boundary_table,$(BOUNDARY_BUILD)/table.txt)
	@diff $(BOUNDARY_TABLE) $(BOUNDARY_BUILD)/table.txt || { echo "FAIL boundary: the committed table is not the routed top's"; exit 1; }
	@$(PYTHON) scripts/boundary_table.py budget --table $(BOUNDARY_TABLE) --out $(BOUNDARY_BUILD)/budget.sdc
	@diff $(PARTITION_BOUNDARY_SDC) $(BOUNDARY_BUILD)/budget.sdc || { echo "FAIL boundary: the committed budget is not the table's"; exit 1; }
	@$(PYTHON) scripts/boundary_table.py check --table $(BOUNDARY_TABLE) --sdc $(PARTITION_BOUNDARY_SDC) --config signoff/tfm_partition.toml

# a configuration whose tx_delay_out_data entry keeps the old 20 fF must fail
boundary-check-damaged:
	@mkdir -p $(BOUNDARY_BUILD)
	@sed -f tests/cases/boundary_bad/damage.sed signoff/tfm_partition.toml > $(BOUNDARY_BUILD)/damaged.toml
	@! cmp -s signoff/tfm_partition.toml $(BOUNDARY_BUILD)/damaged.toml
	@$(PYTHON) scripts/boundary_table.py check --table $(BOUNDARY_TABLE) --sdc $(PARTITION_BOUNDARY_SDC) --config $(BOUNDARY_BUILD)/damaged.toml

boundary-check-bad:
	@mkdir -p $(BOUNDARY_BUILD)
	@$(call expect_failure,boundary-check-damaged,$(BOUNDARY_BUILD)/bad.log,FAIL boundary budget: output group tx_delay_out_data)

# worst setup and hold in every mode at slow and fast, flat and with the partitions as views, over all paths and
# over the paths out of the partitions' outputs: BOUNDARY_STATE=after times the partition after its boundary-driver
# ECO, BOUNDARY_STATE=before the final stage and the views that the top's layout was built against
BOUNDARY_STATE ?= after
BOUNDARY_TIMING = $(CHECKS_BUILD)/boundary_timing/$(BOUNDARY_STATE)
boundary_netlist_after = $(CHECK_NETLIST_tfm_partition)
boundary_netlist_before = build/tfm_partition/final.v
boundary_spef_after = $(call check_spef,tfm_partition,$1)
boundary_spef_before = build/tfm_partition/tfm_partition_$1.spef
boundary_view_after = $(call top_partition_timing_lib,$1)
boundary_view_before = $(call top_partition_lib,$1)
BOUNDARY_SESSIONS = $(foreach session,flat hierarchical,$(foreach mode,func shift capture,$(foreach corner,slow fast,\
	$(BOUNDARY_TIMING)/$(session)_$(mode)_$(corner).txt)))
boundary_word = $(word $2,$(subst _, ,$(notdir $(basename $1))))

$(BOUNDARY_TIMING)/%.txt: scripts/boundary_timing.tcl scripts/flat_design.tcl
	@mkdir -p $(dir $@)
	@session=$(call boundary_word,$@,1); mode=$(call boundary_word,$@,2); corner=$(call boundary_word,$@,3); \
	CHECK_SESSION=$$session CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$@ CHECK_CLOCKS=propagated \
	CHECK_SDC=$(HANDOFF_DIR)/tfm_top/tfm_top_$$mode.sdc \
	CHECK_TOP_NETLIST=$(CHECK_NETLIST_tfm_top) CHECK_PARTITION_NETLIST=$(boundary_netlist_$(BOUNDARY_STATE)) \
	CHECK_TOP_SPEF=$(call routed_spef_tfm_top,$(call boundary_word,$@,3)) \
	CHECK_PARTITION_SPEF=$(call boundary_spef_$(BOUNDARY_STATE),$(call boundary_word,$@,3)) \
	CHECK_LIBS="$(call check_libs,$(call boundary_word,$@,3)) $(if $(filter hierarchical,$(call boundary_word,$@,1)),$(call boundary_view_$(BOUNDARY_STATE),$(call boundary_word,$@,3)))" \
	$(call pnr_check,scripts/boundary_timing.tcl,$(basename $@).log) || { tail -5 $(basename $@).log; exit 1; }

.PHONY: boundary-timing
boundary-timing: handoff-top
	@rm -rf $(BOUNDARY_TIMING)
	@+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j 2 $(BOUNDARY_SESSIONS)
	@for file in $(BOUNDARY_SESSIONS); do printf '%-40s %s\n' "$$(basename $$file .txt)" "$$(tr '\n' ' ' < $$file)"; done \
		| tee $(BOUNDARY_TIMING)/summary.txt
	@$(PYTHON) scripts/boundary_table.py timing --summary $(BOUNDARY_TIMING)/summary.txt --sessions 12

# a summary with one negative hold slack must fail
boundary-timing-damaged:
	@$(PYTHON) scripts/boundary_table.py timing --summary tests/cases/boundary_bad/timing_summary.txt --sessions 12

boundary-timing-bad:
	@mkdir -p $(BOUNDARY_BUILD)
	@$(call expect_failure,boundary-timing-damaged,$(BOUNDARY_BUILD)/timing_bad.log,FAIL boundary timing: negative slack)

# the partition's abstract after the ECO against release 1.4's: the same size, pins and obstructions; only the
# antenna figures of the pins may change. A copy with one pin moved must fail
RELEASE_1_4 = 8e5b89e
.PHONY: abstract-check abstract-check-damaged abstract-check-bad
abstract-check: handoff-partition
	@$(PYTHON) scripts/compare_abstract.py --before $(RELEASE_1_4):views/tfm_partition/tfm_partition.lef \
		--after $(HANDOFF_DIR)/tfm_partition/tfm_partition.lef

abstract-check-damaged:
	@mkdir -p $(BOUNDARY_BUILD)
	@sed -f tests/cases/abstract_bad/damage.sed $(HANDOFF_DIR)/tfm_partition/tfm_partition.lef > $(BOUNDARY_BUILD)/damaged.lef
	@! cmp -s $(HANDOFF_DIR)/tfm_partition/tfm_partition.lef $(BOUNDARY_BUILD)/damaged.lef
	@$(PYTHON) scripts/compare_abstract.py --before $(RELEASE_1_4):views/tfm_partition/tfm_partition.lef \
		--after $(BOUNDARY_BUILD)/damaged.lef

abstract-check-bad:
	@mkdir -p $(BOUNDARY_BUILD)
	@$(call expect_failure,abstract-check-damaged,$(BOUNDARY_BUILD)/abstract_bad.log,FAIL abstract: pin cfg_rdata\[3\])
