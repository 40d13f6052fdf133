include flow/common/common.mk

TOP_BUILD = build/tfm_top
TOP_MACROS = 512x32

# the partition's views that the top's synthesis and layout are built against: the committed hand-off views,
# which sign-off holds equal to the ones written from the partition's final layout
TOP_PARTITION_BUILD ?= build/tfm_partition
TOP_LAYOUT_VIEWS = views/tfm_partition
TOP_PARTITION_LEF ?= $(TOP_LAYOUT_VIEWS)/tfm_partition.lef
top_partition_lib = $(TOP_LAYOUT_VIEWS)/tfm_partition_$1.lib
TOP_PARTITION_LIB ?= $(call top_partition_lib,slow)
# the routed partition's layout and its views, with which the top is streamed, timed, handed off and signed off
TOP_PARTITION_GDS ?= $(TOP_PARTITION_BUILD)/final.gds
top_partition_timing_lib = $(TOP_PARTITION_BUILD)/tfm_partition_$1.lib
TOP_PARTITION_VIEWS = $(TOP_PARTITION_GDS) $(foreach corner,slow typ fast,$(call top_partition_timing_lib,$(corner)))

# the top reads the partition's layout and views as they stand, and each sum holds their content, so building
# the top never reruns a partition stage. TOP_REBUILD_PARTITION=1 brings them up to date first
ifeq ($(TOP_REBUILD_PARTITION),1)
top_partition_prerequisites = $(TOP_PARTITION_VIEWS)
endif

# synthesis times the partition by its slow view, so its sum holds that view's content too
SYNTH_MACRO_LIBS_tfm_top = $(call sram_lib,$(TOP_MACROS),slow) $(TOP_PARTITION_LIB)
build/tfm_top/synth.sum: $(top_partition_prerequisites)

# outline and keep-outs, derived in doc/floorplan.rst
TOP_DIE_WIDTH = 3400.00
TOP_SPINE_HEIGHT = 400.0
TOP_CORE_MARGIN = 30.24
TOP_PARTITION_HALO = 10.0
TOP_IMAGE_BUFFER_HALO = 20.0
TOP_IMAGE_BUFFER_EAST_GAP = 20.0
TOP_RING_WIDTH = 10.0
# supply entry, derived in doc/floorplan.rst
TOP_TAP_WIDTH = 10.0
TOP_TAP_CLEARANCE = 5.0
TOP_BRIDGE_VIA_LENGTH = 12.0
TOP_MIN_ROUTING_LAYER = Metal2
TOP_MAX_ROUTING_LAYER = TopMetal1

TOP_PLACE_DENSITY = 0.60

# spare groups in one line along the middle of the spine, 170 um apart (doc/floorplan.rst, Spare cells); the grid's
# other rows fall on the partitions and give no group, so the channels between them take only what their reach needs
TOP_SPARE_PITCH_X = 170
TOP_SPARE_PITCH_Y = 800
top_spare_settings = $(spare_settings) SPARE_LIST=$(TOP_BUILD)/global_place_spares.txt

# group 0 chains leave out the reset synchronizers and retiming registers and the register-port synchronizers
TOP_SCAN_CHAINS = 8
TOP_SCAN_EXCLUDE = *_sync.* *.partition_reset_q*
# flops that may not end a chain: the host-side registers run on host_clk in func mode, and scan_out is
# timed against core_clk there, so a chain that ended on one would make its scan_out a clock crossing
TOP_SCAN_TAIL_EXCLUDE = u_reg_host.*

TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(TOP_MACROS)) $(TOP_PARTITION_LEF)

top_env = \
	DESIGN_NAME=tfm_top \
	FLOW_LEFS="$(TOP_LEFS)" \
	FLOW_LIBS="$(CELL_LIB_slow) $(call sram_lib,$(TOP_MACROS),slow) $(TOP_PARTITION_LIB)" \
	FLOW_RC=$(RC_SCRIPT) \
	FLOW_SDC=constraints/tfm_top_func.sdc \
	MODE_SDCS="$(foreach mode,func shift capture,constraints/tfm_top_$(mode).sdc)" \
	FLOW_DONT_USE="$(DONT_USE) $(SCAN_CELLS)" \
	MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)

# stage settings, which are part of each stage's sum
top_floorplan_settings = NETLIST=$(TOP_BUILD)/synth.v DIE_WIDTH=$(TOP_DIE_WIDTH) SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) \
	CORE_MARGIN=$(TOP_CORE_MARGIN) PARTITION_HALO=$(TOP_PARTITION_HALO) IMAGE_BUFFER_HALO=$(TOP_IMAGE_BUFFER_HALO) \
	IMAGE_BUFFER_MASTER=RM_IHPSG13_1P_$(TOP_MACROS)_c2_bm_bist IMAGE_BUFFER_EAST_GAP=$(TOP_IMAGE_BUFFER_EAST_GAP)
top_pdn_settings = RING_WIDTH=$(TOP_RING_WIDTH) STRAP_WIDTH=$(SUPPLY_STRAP_WIDTH) STRAP_PITCH=$(SUPPLY_STRAP_PITCH) \
	IMAGE_BUFFER_MASTER=RM_IHPSG13_1P_$(TOP_MACROS)_c2_bm_bist \
	TAP_WIDTH=$(TOP_TAP_WIDTH) TAP_CLEARANCE=$(TOP_TAP_CLEARANCE) BRIDGE_VIA_LENGTH=$(TOP_BRIDGE_VIA_LENGTH)
top_scan_swap_settings = SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)"
top_global_place_settings = PLACE_DENSITY=$(TOP_PLACE_DENSITY) $(top_spare_settings) \
	SPARE_PITCH_X=$(TOP_SPARE_PITCH_X) SPARE_PITCH_Y=$(TOP_SPARE_PITCH_Y)
top_scan_stitch_settings = SCAN_CHAINS=$(TOP_SCAN_CHAINS) SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" \
	SCAN_TAIL_EXCLUDE="$(TOP_SCAN_TAIL_EXCLUDE)" $(top_spare_settings)
# the partitions' views bound every input's transition (0.5 ns) and every output's load (its group's budget), and
# repair aims 20% below every limit so that the routed wires stay under them
TOP_SLEW_MARGIN = 20
TOP_CAP_MARGIN = 20
top_placed_settings = SLEW_MARGIN=$(TOP_SLEW_MARGIN) CAP_MARGIN=$(TOP_CAP_MARGIN) $(top_spare_settings)

# the late stages time both corners
top_corner_libs = $(CELL_LIB_$1) $(call sram_lib,$(TOP_MACROS),$1) $(call top_partition_lib,$1)
top_timing_libs = $(CELL_LIB_$1) $(call sram_lib,$(TOP_MACROS),$1) $(call top_partition_timing_lib,$1)
top_late_env = FLOW_LIBS="$(call top_corner_libs,slow)" FLOW_FAST_LIBS="$(call top_corner_libs,fast)"

TOP_CTS_MAX_SKEW = 0.2
TOP_SETUP_MARGIN = 0.1
TOP_HOLD_MARGIN = 0.15
TOP_ANTENNA_MARGIN = 30
TOP_ROUTE_SEED = 0
TOP_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
TOP_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
TOP_SPEF_SCALES = slow 1.12 typ 1.0 fast 0.88

# hold repair at the input ports counts from a reference this much before the top's mean clock arrival, which the
# flat chip's mean comes up to (constraints/tfm_top_*.sdc)
TOP_PORT_HOLD_LEAD = 0.2
top_cts_settings = $(top_late_env) CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) SLEW_MARGIN=$(TOP_SLEW_MARGIN) PORT_HOLD_LEAD=$(TOP_PORT_HOLD_LEAD) \
	CAP_MARGIN=$(TOP_CAP_MARGIN) SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(top_spare_settings)
top_global_route_settings = $(top_late_env) SLEW_MARGIN=$(TOP_SLEW_MARGIN) CAP_MARGIN=$(TOP_CAP_MARGIN) \
	PORT_HOLD_LEAD=$(TOP_PORT_HOLD_LEAD) \
	SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	ADJUST_METAL2=0.65 ADJUST_METAL3=0.5 ADJUST_UPPER=0.15 ANTENNA_MARGIN=$(TOP_ANTENNA_MARGIN) $(top_spare_settings)
top_route_settings = $(top_late_env) ROUTE_SEED=$(TOP_ROUTE_SEED) RC_RULES=$(TOP_RC_RULES) $(top_spare_settings)
top_final_settings = $(top_late_env) FILL_CELLS="$(TOP_FILL_CELLS)" RC_RULES=$(TOP_RC_RULES) \
	SPEF_SCALES="$(TOP_SPEF_SCALES)" VIEW_STEM=$(TOP_BUILD)/tfm_top $(top_spare_settings)

# each stage starts from the database of the one before: $(call top_stage,STAGE,INPUT,INPUT FILE,MORE SCRIPTS)
top_stage_inputs = $(TOP_PARTITION_LEF) $(foreach corner,slow fast,$(call top_partition_lib,$(corner)))
define top_stage
$(TOP_BUILD)/$1.def: $(TOP_BUILD)/$1.sum
	@echo "layout stage $1"
	@$$(top_env) $$(top_$1_settings) STAGE_INPUT=$(TOP_BUILD)/$2 STAGE_OUTPUT=$(TOP_BUILD)/$1 \
	$$(call pnr_stage,flow/top/$1.tcl,$(TOP_BUILD)/$1.log)

$(TOP_BUILD)/$1.sum: $(TOP_BUILD)/$3 $$(top_partition_prerequisites) FORCE
	@$$(call stamp,$$@,$(TOP_BUILD)/$3 $$(top_stage_inputs) flow/top/$1.tcl $4 flow/top/modes.tcl \
	$$(wildcard flow/common/*.tcl) $$(wildcard constraints/tfm_top_*.sdc),$$(top_env) $$(top_$1_settings))
endef

$(eval $(call top_stage,floorplan,synth,synth.v))
$(eval $(call top_stage,pdn,floorplan,floorplan.def))
$(eval $(call top_stage,scan_swap,pdn,pdn.def))
$(eval $(call top_stage,global_place,scan_swap,scan_swap.def))
$(eval $(call top_stage,scan_stitch,global_place,global_place.def))
$(eval $(call top_stage,placed,scan_stitch,scan_stitch.def))
$(eval $(call top_stage,cts,placed,placed.def))
$(eval $(call top_stage,global_route,cts,cts.def))
$(eval $(call top_stage,route,global_route,global_route.def))
$(eval $(call top_stage,final,route,route.def))

# detailed routing is the one stage that pays for more threads
$(TOP_BUILD)/route.def: private PNR_THREADS = 8

# layouts of the kit's cells and memories
TOP_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(foreach size,$(TOP_MACROS),$(call kit_view,gds,RM_IHPSG13_1P_$(size)_c2_bm_bist.gds))
# the memories hold placeholder cells with no layout
TOP_GDS_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# each layout with the cells' and memories' own layouts and the routed partition: $(call top_gds,STAGE,SUM)
define top_gds
$(TOP_BUILD)/$1.gds: $(TOP_BUILD)/$2.sum
	@echo "layout stream $$@"
	@$(PYTHON) flow/common/gds_merge.py --def $(TOP_BUILD)/$1.def --out $$@ \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(TOP_LEFS) --gds $(TOP_GDS) --blocks $(TOP_PARTITION_GDS) \
		--allow-empty '$(TOP_GDS_EMPTY)' > $(TOP_BUILD)/$2.log 2>&1 \
		|| { tail -5 $(TOP_BUILD)/$2.log; exit 1; }

$(TOP_BUILD)/$2.sum: $(TOP_BUILD)/$1.def $$(top_partition_prerequisites) FORCE
	@$$(call stamp,$$@,$(TOP_BUILD)/$1.def $(TOP_PARTITION_GDS) flow/common/gds_merge.py,$(TOP_GDS) $(TOP_GDS_EMPTY))
endef

$(eval $(call top_gds,final,gds))

# fill, planned on the routed layout for every layer of the kit's density rules that the top owns
# (doc/floorplan.rst, Fill), as in the partition. The filled partition's layout enters only the filled top
TOP_PARTITION_FILL_GDS ?= $(TOP_PARTITION_BUILD)/fill.gds
TOP_FILL_MACROS = $(foreach size,$(TOP_MACROS),RM_IHPSG13_1P_$(size)_c2_bm_bist) tfm_partition
$(TOP_BUILD)/fill_shapes.txt: $(TOP_BUILD)/fill_plan.sum
	@echo "fill plan $@"
	@$(PYTHON) flow/common/fill.py plan --gds $(TOP_BUILD)/final.gds --abstract $(TOP_BUILD)/tfm_top.lef \
		--macro $(TOP_FILL_MACROS) --list $@ --report $(TOP_BUILD)/fill.rpt \
		> $(TOP_BUILD)/fill_plan.log 2>&1 || { tail -5 $(TOP_BUILD)/fill_plan.log; exit 1; }
$(TOP_BUILD)/fill_plan.sum: $(TOP_BUILD)/final.gds $(TOP_BUILD)/tfm_top.lef FORCE
	@$(call stamp,$@,$(TOP_BUILD)/final.gds $(TOP_BUILD)/tfm_top.lef flow/common/fill.py,$(TOP_FILL_MACROS))

$(TOP_BUILD)/fill.def: $(TOP_BUILD)/fill.sum
	@echo "layout stage fill"
	@$(top_env) FILL_LIST=$(TOP_BUILD)/fill_shapes.txt STAGE_INPUT=$(TOP_BUILD)/final STAGE_OUTPUT=$(TOP_BUILD)/fill \
	$(call pnr_stage,flow/top/fill.tcl,$(TOP_BUILD)/fill.log)
$(TOP_BUILD)/fill.sum: $(TOP_BUILD)/final.def $(TOP_BUILD)/fill_shapes.txt FORCE
	@$(call stamp,$@,$(TOP_BUILD)/final.def $(TOP_BUILD)/fill_shapes.txt flow/top/fill.tcl,$(top_env))

$(TOP_BUILD)/fill_metal.gds: $(TOP_BUILD)/fill_metal.sum
	@echo "layout stream $@"
	@$(PYTHON) flow/common/gds_merge.py --def $(TOP_BUILD)/fill.def --out $@ \
		--tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(TOP_LEFS) --gds $(TOP_GDS) --blocks $(TOP_PARTITION_FILL_GDS) \
		--allow-empty '$(TOP_GDS_EMPTY)' > $(TOP_BUILD)/fill_metal.log 2>&1 \
		|| { tail -5 $(TOP_BUILD)/fill_metal.log; exit 1; }
$(TOP_BUILD)/fill_metal.sum: $(TOP_BUILD)/fill.def $(TOP_PARTITION_FILL_GDS) FORCE
	@$(call stamp,$@,$(TOP_BUILD)/fill.def $(TOP_PARTITION_FILL_GDS) flow/common/gds_merge.py,$(TOP_GDS) $(TOP_GDS_EMPTY))

$(TOP_BUILD)/fill.gds: $(TOP_BUILD)/fill_metal.gds $(TOP_BUILD)/fill_shapes.txt flow/common/fill.py
	@echo "fill $@"
	@$(PYTHON) flow/common/fill.py devices --gds $< --list $(TOP_BUILD)/fill_shapes.txt --out $@ \
		--report $(TOP_BUILD)/fill_devices.rpt > $(TOP_BUILD)/fill_devices.log 2>&1 \
		|| { tail -5 $(TOP_BUILD)/fill_devices.log; exit 1; }

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/top/picture.tcl
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

$(TOP_BUILD)/routed.png: $(TOP_BUILD)/final.def flow/top/picture.tcl
	@echo "picture $@"
	@PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=4.0 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/top/picture.tcl > $(TOP_BUILD)/routed_picture.log 2>&1

# the south supply entry at the middle VSS tap
TOP_SUPPLY_PICTURE_AREA = 1690 0 1800 40
$(TOP_BUILD)/supply_entry_%.png: $(TOP_BUILD)/%.def flow/top/picture.tcl
	@echo "picture $@"
	@PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=0.05 PICTURE_AREA="$(TOP_SUPPLY_PICTURE_AREA)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/top/picture.tcl > $(TOP_BUILD)/supply_entry_$*.log 2>&1

# hand-off views from the routed layout, one session for each corner
$(TOP_BUILD)/tfm_top_%.lib: $(TOP_BUILD)/final.def flow/top/abstract.tcl $(call top_partition_timing_lib,%)
	@echo "timing view $*"
	@$(top_env) FLOW_LIBS="$(call top_timing_libs,$*)" TIMING_VIEW=1 CORNER=$* \
	STAGE_INPUT=$(TOP_BUILD)/final STAGE_OUTPUT=$(TOP_BUILD)/tfm_top SPEF=$(TOP_BUILD)/tfm_top_$*.spef \
	$(call pnr_stage,flow/top/abstract.tcl,$(TOP_BUILD)/abstract_$*.log)

# test-mode views, one session for each mode and corner, from the mode's constraints without the driving cell;
# the func views above keep their names
TOP_TEST_MODES = shift capture
define top_mode_view
$$(TOP_BUILD)/tfm_top_$1_%.lib: $$(TOP_BUILD)/final.def flow/top/abstract.tcl flow/common/libraries.tcl \
		constraints/tfm_top_$1.sdc $$(RC_SCRIPT) $$(call top_partition_timing_lib,%)
	@echo "timing view $1 $$*"
	@$$(top_env) FLOW_LIBS="$$(call top_timing_libs,$$*)" CORNER=$$* VIEW_MODE=$1 VIEW_SDC=constraints/tfm_top_$1.sdc \
	STAGE_INPUT=$$(TOP_BUILD)/final STAGE_OUTPUT=$$(TOP_BUILD)/tfm_top SPEF=$$(TOP_BUILD)/tfm_top_$$*.spef \
	$$(call pnr_stage,flow/top/abstract.tcl,$$(TOP_BUILD)/abstract_$1_$$*.log)
endef
$(foreach mode,$(TOP_TEST_MODES),$(eval $(call top_mode_view,$(mode))))

$(TOP_BUILD)/tfm_top.lef: $(TOP_BUILD)/tfm_top_slow.lib
$(TOP_BUILD)/pdn_taps.txt: $(TOP_BUILD)/pdn.def
$(TOP_BUILD)/final.v $(TOP_BUILD)/final.sdc $(TOP_BUILD)/final_spares.txt \
	$(foreach corner,slow typ fast,$(TOP_BUILD)/tfm_top_$(corner).spef): $(TOP_BUILD)/final.def

TOP_VIEWS = $(TOP_BUILD)/tfm_top.lef $(TOP_BUILD)/final.v $(TOP_BUILD)/final.sdc \
	$(foreach corner,slow typ fast,$(TOP_BUILD)/tfm_top_$(corner).lib $(TOP_BUILD)/tfm_top_$(corner).spef) \
	$(foreach mode,$(TOP_TEST_MODES),$(foreach corner,slow typ fast,$(TOP_BUILD)/tfm_top_$(mode)_$(corner).lib))

.PHONY: floorplan-top place-top route-top gds-top fill-top views-top signoff-top-quick
floorplan-top: $(TOP_BUILD)/pdn.def
place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png
route-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/routed.png $(TOP_BUILD)/supply_entry_final.png
gds-top: $(TOP_BUILD)/final.gds
fill-top: $(TOP_BUILD)/fill.gds
views-top: $(TOP_VIEWS)

# timing, limits and clocks of the routed top, without the long checks
signoff-top-quick: $(TOP_BUILD)/fill.gds
	$(SIGNOFF) run signoff/tfm_top.toml -j 6 --only slack,electrical,clocks --out build/signoff-top-quick

# floorplan and scan targets of both levels, from their placed databases: $(call floorplan_check,LEVEL,DATABASE,LOG,SETTINGS)
floorplan_check = ( LEVEL=$1 DATABASE=$2 $4 $(call pnr_stage,scripts/check_floorplan.tcl,$3) ); \
	status=$$?; grep -E '^(PASS|FAIL)|passed|damaging' $3; exit $$status
partition_check_settings = SCAN_EXCLUDE="$(PARTITION_SCAN_EXCLUDE)" KEEPOUT="RM_IHPSG13_1P_* $(PARTITION_MACRO_HALO)" \
	SPARE_PREFIX=$(SPARE_PREFIX)
top_check_settings = SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" \
	KEEPOUT="tfm_partition $(TOP_PARTITION_HALO) RM_IHPSG13_1P_* $(TOP_IMAGE_BUFFER_HALO)" SPARE_PREFIX=$(SPARE_PREFIX)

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

# supply entry of the filled top: partition pins joined, one pin a net with taps at the edges, taps equal to the
# drop analysis's sources, and no TopMetal2 fill in a corridor that the abstract leaves free at a tap
check_supply = ( DATABASE=$(TOP_BUILD)/fill.odb TAPS=$(TOP_BUILD)/pdn_taps.txt SIGNOFF_CONFIG=signoff/tfm_top.toml \
	$1 $(call pnr_stage,scripts/check_supply.tcl,$2) ); status=$$?; grep -E '^(PASS|FAIL)|passed|damaging' $2; exit $$status
TOP_TAPS = 12
check_fill_corridors = $(PYTHON) scripts/check_fill_corridors.py --gds $1 --abstract $(TOP_BUILD)/tfm_top.lef --taps $(TOP_TAPS)

.PHONY: check-supply check-supply-bad
check-supply: $(TOP_BUILD)/fill.def $(TOP_BUILD)/fill.gds $(TOP_BUILD)/tfm_top.lef $(TOP_BUILD)/pdn_taps.txt
	@status=0; \
	( $(call check_supply,,$(TOP_BUILD)/check_supply.log) ) || status=1; \
	$(call check_fill_corridors,$(TOP_BUILD)/fill.gds) || status=1; \
	exit $$status

# the same checks with known faults, made in memory or in a copy of the fill, which they must refuse on every item
.PHONY: check-supply-damaged check-fill-corridors-damaged
check-supply-damaged: $(TOP_BUILD)/fill.def $(TOP_BUILD)/pdn_taps.txt
	@$(call check_supply,DAMAGE=tests/cases/supply_bad/damage.tcl DAMAGED_TAPS=$(TOP_BUILD)/check_supply_bad/taps.txt,$(TOP_BUILD)/check_supply_bad.log)

check-fill-corridors-damaged: $(TOP_BUILD)/fill.gds $(TOP_BUILD)/tfm_top.lef
	@mkdir -p $(TOP_BUILD)/check_supply_bad
	@$(PYTHON) tests/cases/supply_bad/damage_fill.py $(TOP_BUILD)/fill.gds $(TOP_BUILD)/check_supply_bad/fill.gds
	@$(call check_fill_corridors,$(TOP_BUILD)/check_supply_bad/fill.gds)

check-supply-bad:
	@$(call expect_failure,check-supply-damaged,$(TOP_BUILD)/check_supply_bad_make.log,supply: 0 passed)
	@$(call expect_failure,check-fill-corridors-damaged,$(TOP_BUILD)/check_fill_corridors_bad.log,FAIL fill_corridors)
