include flow/common/common.mk

PARTITION_BUILD = build/tfm_partition
PARTITION_MACROS = 1024x64 256x32

# outline, derived in doc/floorplan.rst
PARTITION_DIE_WIDTH = 1650.24
PARTITION_DIE_HEIGHT = 971.46
PARTITION_CORE_MARGIN_X = 10.08
PARTITION_CORE_MARGIN_Y = 11.34
PARTITION_MACRO_HALO = 30.0

PARTITION_SDC = constraints/tfm_partition_func.sdc
PARTITION_PLACE_DENSITY = 0.65
PARTITION_SCAN_CHAINS = 6
PARTITION_SCAN_EXCLUDE =

partition_env = \
	DESIGN_NAME=tfm_partition \
	FLOW_LEFS="$(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(PARTITION_MACROS))" \
	FLOW_LIBS="$(CELL_LIB_slow) $(call sram_lib,$(PARTITION_MACROS),slow)" \
	FLOW_RC=$(RC_SCRIPT) \
	FLOW_SDC=$(PARTITION_SDC) \
	FLOW_DONT_USE="$(DONT_USE)"
partition_constraints = $(PARTITION_SDC) constraints/tfm_partition_common.sdc

# stage settings, which are part of each stage's sum
floorplan_settings = NETLIST=$(PARTITION_BUILD)/synth.v DIE_WIDTH=$(PARTITION_DIE_WIDTH) \
	DIE_HEIGHT=$(PARTITION_DIE_HEIGHT) CORE_MARGIN_X=$(PARTITION_CORE_MARGIN_X) \
	CORE_MARGIN_Y=$(PARTITION_CORE_MARGIN_Y) MACRO_HALO=$(PARTITION_MACRO_HALO)
pdn_settings =
scan_swap_settings = SCAN_EXCLUDE="$(PARTITION_SCAN_EXCLUDE)"
global_place_settings = PLACE_DENSITY=$(PARTITION_PLACE_DENSITY)
scan_stitch_settings = SCAN_CHAINS=$(PARTITION_SCAN_CHAINS) SCAN_EXCLUDE="$(PARTITION_SCAN_EXCLUDE)"
placed_settings =

# each stage starts from the database of the one before: $(call partition_stage,STAGE,INPUT)
define partition_stage
$(PARTITION_BUILD)/$1.def: $(PARTITION_BUILD)/$1.sum
	@echo "layout stage $1"
	@$$(partition_env) $$($1_settings) STAGE_INPUT=$(PARTITION_BUILD)/$(basename $2) STAGE_OUTPUT=$(PARTITION_BUILD)/$1 \
	$$(call pnr_stage,flow/partition/$1.tcl,$(PARTITION_BUILD)/$1.log)

$(PARTITION_BUILD)/$1.sum: $(PARTITION_BUILD)/$2 FORCE
	@$$(call stamp,$$@,$(PARTITION_BUILD)/$2 flow/partition/$1.tcl $$(wildcard flow/common/*.tcl) $$(partition_constraints),$$(partition_env) $$($1_settings))
endef

$(eval $(call partition_stage,floorplan,synth.v))
$(eval $(call partition_stage,pdn,floorplan.def))
$(eval $(call partition_stage,scan_swap,pdn.def))
$(eval $(call partition_stage,global_place,scan_swap.def))
$(eval $(call partition_stage,scan_stitch,global_place.def))
$(eval $(call partition_stage,placed,scan_stitch.def))

$(PARTITION_BUILD)/placed.png: $(PARTITION_BUILD)/placed.def flow/partition/picture.tcl
	@echo "picture $@"
	@PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(PARTITION_MACROS))" PICTURE_DEF=$< PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/partition/picture.tcl > $(PARTITION_BUILD)/picture.log 2>&1

# block views for the top, one session for each corner
$(PARTITION_BUILD)/tfm_partition_%.lib: $(PARTITION_BUILD)/placed.def flow/partition/abstract.tcl
	@echo "timing view $*"
	@$(partition_env) FLOW_LIBS="$(CELL_LIB_$*) $(call sram_lib,$(PARTITION_MACROS),$*)" TIMING_VIEW=1 CORNER=$* \
	STAGE_INPUT=$(PARTITION_BUILD)/placed STAGE_OUTPUT=$(PARTITION_BUILD)/tfm_partition \
	$(call pnr_stage,flow/partition/abstract.tcl,$(PARTITION_BUILD)/abstract_$*.log)

$(PARTITION_BUILD)/tfm_partition.lef: $(PARTITION_BUILD)/tfm_partition_slow.lib

.PHONY: floorplan-partition place-partition abstract-partition
floorplan-partition: $(PARTITION_BUILD)/pdn.def
place-partition: $(PARTITION_BUILD)/placed.def $(PARTITION_BUILD)/placed.png
abstract-partition: $(PARTITION_BUILD)/tfm_partition.lef $(foreach corner,slow typ fast,$(PARTITION_BUILD)/tfm_partition_$(corner).lib)
