include flow/common/common.mk

TOP_BUILD = build/tfm_top
TOP_MACROS = 512x32

# partition views, from the placed partition
TOP_PARTITION_LEF ?= build/tfm_partition/tfm_partition.lef
TOP_PARTITION_LIB ?= build/tfm_partition/tfm_partition_slow.lib

# outline and keep-outs, derived in doc/floorplan.rst
TOP_DIE_WIDTH = 3400.00
TOP_SPINE_HEIGHT = 400.0
TOP_CORE_MARGIN = 30.24
TOP_PARTITION_HALO = 10.0
TOP_IMAGE_BUFFER_HALO = 20.0
TOP_IMAGE_BUFFER_EAST_GAP = 20.0
TOP_RING_WIDTH = 10.0
TOP_MIN_ROUTING_LAYER = Metal2
TOP_MAX_ROUTING_LAYER = TopMetal1

TOP_PLACE_DENSITY = 0.60

# group 0 chains leave out the reset synchronizers and retiming registers and the register-port synchronizers
TOP_SCAN_CHAINS = 8
TOP_SCAN_EXCLUDE = *_sync.* *.partition_reset_q*

TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(TOP_MACROS)) $(TOP_PARTITION_LEF)

top_env = \
	DESIGN_NAME=tfm_top \
	FLOW_LEFS="$(TOP_LEFS)" \
	FLOW_LIBS="$(CELL_LIB_slow) $(call sram_lib,$(TOP_MACROS),slow) $(TOP_PARTITION_LIB)" \
	FLOW_RC=$(RC_SCRIPT) \
	FLOW_SDC=constraints/tfm_top_func.sdc \
	FLOW_DONT_USE="$(DONT_USE) $(SCAN_CELLS)" \
	MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)

# stage settings, which are part of each stage's sum
top_floorplan_settings = NETLIST=$(TOP_BUILD)/synth.v DIE_WIDTH=$(TOP_DIE_WIDTH) SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) \
	CORE_MARGIN=$(TOP_CORE_MARGIN) PARTITION_HALO=$(TOP_PARTITION_HALO) IMAGE_BUFFER_HALO=$(TOP_IMAGE_BUFFER_HALO) \
	IMAGE_BUFFER_MASTER=RM_IHPSG13_1P_$(TOP_MACROS)_c2_bm_bist IMAGE_BUFFER_EAST_GAP=$(TOP_IMAGE_BUFFER_EAST_GAP)
top_pdn_settings = RING_WIDTH=$(TOP_RING_WIDTH) IMAGE_BUFFER_MASTER=RM_IHPSG13_1P_$(TOP_MACROS)_c2_bm_bist
top_scan_swap_settings = SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)"
top_global_place_settings = PLACE_DENSITY=$(TOP_PLACE_DENSITY)
top_scan_stitch_settings = SCAN_CHAINS=$(TOP_SCAN_CHAINS) SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)"
top_placed_settings =

# each stage starts from the database of the one before: $(call top_stage,STAGE,INPUT,INPUT FILE)
define top_stage
$(TOP_BUILD)/$1.def: $(TOP_BUILD)/$1.sum
	$$(top_env) $$(top_$1_settings) STAGE_INPUT=$(TOP_BUILD)/$2 STAGE_OUTPUT=$(TOP_BUILD)/$1 \
	$$(call pnr_stage,flow/top/$1.tcl,$(TOP_BUILD)/$1.log)

$(TOP_BUILD)/$1.sum: $(TOP_BUILD)/$3 $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) FORCE
	@$$(call stamp,$$@,$(TOP_BUILD)/$3 $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) flow/top/$1.tcl \
	$$(wildcard flow/common/*.tcl) $$(wildcard constraints/tfm_top_*.sdc),$$(top_$1_settings))
endef

$(eval $(call top_stage,floorplan,synth,synth.v))
$(eval $(call top_stage,pdn,floorplan,floorplan.def))
$(eval $(call top_stage,scan_swap,pdn,pdn.def))
$(eval $(call top_stage,global_place,scan_swap,scan_swap.def))
$(eval $(call top_stage,scan_stitch,global_place,global_place.def))
$(eval $(call top_stage,placed,scan_stitch,scan_stitch.def))

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/top/picture.tcl
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_BUILD)/pdn.def
place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png

# floorplan and scan targets of both levels, from their placed databases: $(call floorplan_check,LEVEL,DATABASE,LOG,SETTINGS)
floorplan_check = ( LEVEL=$1 DATABASE=$2 $4 $(call pnr_stage,scripts/check_floorplan.tcl,$3) ); \
	status=$$?; grep -E '^(PASS|FAIL)|passed|damaging' $3; exit $$status
partition_check_settings = SCAN_EXCLUDE="$(PARTITION_SCAN_EXCLUDE)" KEEPOUT="RM_IHPSG13_1P_* $(PARTITION_MACRO_HALO)"
top_check_settings = SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" \
	KEEPOUT="tfm_partition $(TOP_PARTITION_HALO) RM_IHPSG13_1P_* $(TOP_IMAGE_BUFFER_HALO)"

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PARTITION_BUILD)/placed.def $(TOP_BUILD)/placed.def
	@status=0; \
	( $(call floorplan_check,tfm_partition,$(PARTITION_BUILD)/placed.odb,$(PARTITION_BUILD)/check_floorplan.log,$(partition_check_settings)) ) || status=1; \
	( $(call floorplan_check,tfm_top,$(TOP_BUILD)/placed.odb,$(TOP_BUILD)/check_floorplan.log,$(top_check_settings)) ) || status=1; \
	exit $$status

# the same check on the top with known faults made in memory, which it must refuse
check-floorplan-bad: $(TOP_BUILD)/placed.def
	@$(call floorplan_check,tfm_top,$(TOP_BUILD)/placed.odb,$(TOP_BUILD)/check_floorplan_bad.log,$(top_check_settings) \
	DAMAGE=tests/cases/floorplan_bad/damage.tcl)
