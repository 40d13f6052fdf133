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
# the boundary budget (doc/floorplan.rst, Boundary budget), which tfm_partition_common.sdc reads
PARTITION_BOUNDARY_SDC = constraints/budget/tfm_partition_boundary.sdc
PARTITION_PLACE_DENSITY = 0.65
PARTITION_SCAN_CHAINS = 6
PARTITION_SCAN_EXCLUDE =

# spare groups on a staggered grid, 400 um apart in a grid row and 200 um between grid rows, which reaches every
# point within 200 um and leaves 50 um of the reach for groups moved off the memories (doc/floorplan.rst, Spare cells).
# The global placement stage places them, and every later stage checks them against that stage's list
PARTITION_SPARE_PITCH_X = 400
PARTITION_SPARE_PITCH_Y = 200
partition_spare_settings = $(spare_settings) SPARE_LIST=$(PARTITION_BUILD)/global_place_spares.txt

partition_env = \
	DESIGN_NAME=tfm_partition \
	FLOW_LEFS="$(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(PARTITION_MACROS))" \
	FLOW_LIBS="$(CELL_LIB_slow) $(call sram_lib,$(PARTITION_MACROS),slow)" \
	FLOW_RC=$(RC_SCRIPT) \
	FLOW_SDC=$(PARTITION_SDC) \
	FLOW_DONT_USE="$(DONT_USE)"
partition_constraints = $(PARTITION_SDC) constraints/tfm_partition_common.sdc $(PARTITION_BOUNDARY_SDC)

# every output port is driven alone by one PARTITION_PORT_BUFFER, whose output pin lies within PARTITION_PORT_REACH um
# of the port's pin: the buffers are fixed in rows at the south edge before global placement
PARTITION_PORT_BUFFER = sg13g2_buf_8
PARTITION_PORT_REACH = 27
port_settings = PORT_BUFFER_CELL=$(PARTITION_PORT_BUFFER) PORT_REACH=$(PARTITION_PORT_REACH)

# stage settings, which are part of each stage's sum
floorplan_settings = NETLIST=$(PARTITION_BUILD)/synth.v DIE_WIDTH=$(PARTITION_DIE_WIDTH) \
	DIE_HEIGHT=$(PARTITION_DIE_HEIGHT) CORE_MARGIN_X=$(PARTITION_CORE_MARGIN_X) \
	CORE_MARGIN_Y=$(PARTITION_CORE_MARGIN_Y) MACRO_HALO=$(PARTITION_MACRO_HALO)
pdn_settings = STRAP_WIDTH=$(SUPPLY_STRAP_WIDTH) STRAP_PITCH=$(SUPPLY_STRAP_PITCH) STRAP_OFFSET=$(SUPPLY_STRAP_OFFSET)
scan_swap_settings = SCAN_EXCLUDE="$(PARTITION_SCAN_EXCLUDE)"
global_place_settings = PLACE_DENSITY=$(PARTITION_PLACE_DENSITY) $(port_settings) $(partition_spare_settings) \
	SPARE_PITCH_X=$(PARTITION_SPARE_PITCH_X) SPARE_PITCH_Y=$(PARTITION_SPARE_PITCH_Y)
scan_stitch_settings = SCAN_CHAINS=$(PARTITION_SCAN_CHAINS) SCAN_EXCLUDE="$(PARTITION_SCAN_EXCLUDE)" $(port_settings) \
	$(partition_spare_settings)
placed_settings = $(port_settings) $(partition_spare_settings)

# the late stages time both corners. The platform's 1024x64 views give the read data's capacitance
# limit in farads, which no wire meets, so these stages read the kit's own memory views
kit_sram_lib = $(foreach size,$1,$(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(SRAM_CORNER_$2).lib)
corner_libs = $(CELL_LIB_$1) $(call kit_sram_lib,$(PARTITION_MACROS),$1)
late_env = FLOW_LIBS="$(call corner_libs,slow)" FLOW_FAST_LIBS="$(call corner_libs,fast)"

PARTITION_CTS_MAX_SKEW = 0.2
PARTITION_SETUP_MARGIN = 0.1
PARTITION_HOLD_MARGIN = 0.1
PARTITION_ANTENNA_MARGIN = 30
# a 1.3 mm net of a repair buffer came out of detailed routing at 304 fF against the limit of 300 fF
PARTITION_CAP_MARGIN = 10
PARTITION_ROUTE_SEED = 0
PARTITION_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# the kit's rules are nominal, and its other rule sets lie 12% either side in capacitance
PARTITION_SPEF_SCALES = slow 1.12 typ 1.0 fast 0.88

cts_settings = $(late_env) CTS_MAX_SKEW=$(PARTITION_CTS_MAX_SKEW) \
	SETUP_MARGIN=$(PARTITION_SETUP_MARGIN) HOLD_MARGIN=$(PARTITION_HOLD_MARGIN) $(partition_spare_settings)
global_route_settings = $(late_env) SETUP_MARGIN=$(PARTITION_SETUP_MARGIN) HOLD_MARGIN=$(PARTITION_HOLD_MARGIN) \
	ADJUST_METAL2=0.65 ADJUST_METAL3=0.5 ADJUST_UPPER=0.15 ANTENNA_MARGIN=$(PARTITION_ANTENNA_MARGIN) \
	CAP_MARGIN=$(PARTITION_CAP_MARGIN) $(partition_spare_settings)
route_settings = $(late_env) SETUP_MARGIN=$(PARTITION_SETUP_MARGIN) HOLD_MARGIN=$(PARTITION_HOLD_MARGIN) \
	ROUTE_SEED=$(PARTITION_ROUTE_SEED) RC_RULES=$(RC_RULES) $(partition_spare_settings)
final_settings = $(late_env) FILL_CELLS="$(PARTITION_FILL_CELLS)" RC_RULES=$(RC_RULES) \
	SPEF_SCALES="$(PARTITION_SPEF_SCALES)" VIEW_STEM=$(PARTITION_BUILD)/tfm_partition $(port_settings) \
	$(partition_spare_settings)

# each stage starts from the database of the one before: $(call partition_stage,STAGE,INPUT)
define partition_stage
$(PARTITION_BUILD)/$1.def: $(PARTITION_BUILD)/$1.sum
	@echo "layout stage $1"
	@$$(partition_env) $$($1_settings) STAGE_INPUT=$(PARTITION_BUILD)/$(basename $2) STAGE_OUTPUT=$(PARTITION_BUILD)/$1 \
	$$(call pnr_stage,flow/partition/$1.tcl,$(PARTITION_BUILD)/$1.log)

$(PARTITION_BUILD)/$1.sum: $(PARTITION_BUILD)/$2 FORCE
	@$$(call stamp,$$@,$(PARTITION_BUILD)/$2 flow/partition/$1.tcl flow/partition/port_buffers.tcl $$(wildcard flow/common/*.tcl) \
		$$(wildcard tools/hooks/*.tcl) $$(partition_constraints),$$(partition_env) $$($1_settings))
endef

$(eval $(call partition_stage,floorplan,synth.v))
$(eval $(call partition_stage,pdn,floorplan.def))
$(eval $(call partition_stage,scan_swap,pdn.def))
$(eval $(call partition_stage,global_place,scan_swap.def))
$(eval $(call partition_stage,scan_stitch,global_place.def))
$(eval $(call partition_stage,placed,scan_stitch.def))
$(eval $(call partition_stage,cts,placed.def))
$(eval $(call partition_stage,global_route,cts.def))
$(eval $(call partition_stage,route,global_route.def))
$(eval $(call partition_stage,final,route.def))

# detailed routing is the one stage that pays for more threads
$(PARTITION_BUILD)/route.def: private PNR_THREADS = 8

# the routed layout with the cells' and memories' own layouts
PARTITION_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(foreach size,$(PARTITION_MACROS),$(call kit_view,gds,RM_IHPSG13_1P_$(size)_c2_bm_bist.gds))
# the memories hold placeholder cells with no layout
PARTITION_GDS_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# a database's DEF streamed with the cells' and memories' own layouts: $(call partition_stream,LOG)
partition_stream = $(PYTHON) flow/common/gds_merge.py --def $< --out $@ \
	--tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	--lef $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(PARTITION_MACROS)) \
	--gds $(PARTITION_GDS) --allow-empty '$(PARTITION_GDS_EMPTY)' > $(PARTITION_BUILD)/$1 2>&1 \
	|| { tail -5 $(PARTITION_BUILD)/$1; exit 1; }

$(PARTITION_BUILD)/final.gds: $(PARTITION_BUILD)/final.def flow/common/gds_merge.py
	@echo "layout stream $@"
	@$(call partition_stream,gds.log)

# fill, planned on the final layout for every layer of the kit's density rules that the partition owns
# (doc/floorplan.rst, Fill): the fill stage adds the metal tiles to the final database, and the device tiles to
# the stage's GDS alone. The unfilled database and layout stay products of the flow
PARTITION_FILL_MACROS = $(foreach size,$(PARTITION_MACROS),RM_IHPSG13_1P_$(size)_c2_bm_bist)
$(PARTITION_BUILD)/fill_shapes.txt: $(PARTITION_BUILD)/fill_plan.sum
	@echo "fill plan $@"
	@$(PYTHON) flow/common/fill.py plan --gds $(PARTITION_BUILD)/final.gds --abstract $(PARTITION_BUILD)/tfm_partition.lef \
		--macro $(PARTITION_FILL_MACROS) --list $@ --report $(PARTITION_BUILD)/fill.rpt \
		> $(PARTITION_BUILD)/fill_plan.log 2>&1 || { tail -5 $(PARTITION_BUILD)/fill_plan.log; exit 1; }
$(PARTITION_BUILD)/fill_plan.sum: $(PARTITION_BUILD)/final.gds $(PARTITION_BUILD)/tfm_partition.lef FORCE
	@$(call stamp,$@,$(PARTITION_BUILD)/final.gds $(PARTITION_BUILD)/tfm_partition.lef flow/common/fill.py,$(PARTITION_FILL_MACROS))

$(PARTITION_BUILD)/fill.def: $(PARTITION_BUILD)/fill.sum
	@echo "layout stage fill"
	@$(partition_env) FILL_LIST=$(PARTITION_BUILD)/fill_shapes.txt STAGE_INPUT=$(PARTITION_BUILD)/final \
	STAGE_OUTPUT=$(PARTITION_BUILD)/fill $(call pnr_stage,flow/partition/fill.tcl,$(PARTITION_BUILD)/fill.log)
$(PARTITION_BUILD)/fill.sum: $(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/fill_shapes.txt FORCE
	@$(call stamp,$@,$(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/fill_shapes.txt flow/partition/fill.tcl,$(partition_env))

$(PARTITION_BUILD)/fill_metal.gds: $(PARTITION_BUILD)/fill.def flow/common/gds_merge.py
	@echo "layout stream $@"
	@$(call partition_stream,fill_metal.log)

$(PARTITION_BUILD)/fill.gds: $(PARTITION_BUILD)/fill_metal.gds $(PARTITION_BUILD)/fill_shapes.txt flow/common/fill.py
	@echo "fill $@"
	@$(PYTHON) flow/common/fill.py devices --gds $< --list $(PARTITION_BUILD)/fill_shapes.txt --out $@ \
		--report $(PARTITION_BUILD)/fill_devices.rpt > $(PARTITION_BUILD)/fill_devices.log 2>&1 \
		|| { tail -5 $(PARTITION_BUILD)/fill_devices.log; exit 1; }

$(PARTITION_BUILD)/routed.png: $(PARTITION_BUILD)/final.def flow/partition/picture.tcl
	@echo "picture $@"
	@PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(PARTITION_MACROS))" PICTURE_DEF=$< PICTURE=$@ \
	PICTURE_RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/partition/picture.tcl \
	> $(PARTITION_BUILD)/routed_picture.log 2>&1

# the final layout's south edge, with the port buffers highlighted (selection needs the GUI, offscreen)
PARTITION_PORTS_PICTURE_AREA = 0 0 420 260
$(PARTITION_BUILD)/port_buffers.png: $(PARTITION_BUILD)/final.def flow/partition/picture.tcl
	@echo "picture $@"
	@PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(PARTITION_MACROS))" PICTURE_DEF=$< PICTURE=$@ \
	PICTURE_RESOLUTION=0.3 PICTURE_AREA="$(PARTITION_PORTS_PICTURE_AREA)" PICTURE_HIGHLIGHT="*_buffer*" \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash flow/partition/picture.tcl \
	> $(PARTITION_BUILD)/port_buffers_picture.log 2>&1

$(PARTITION_BUILD)/placed.png: $(PARTITION_BUILD)/placed.def flow/partition/picture.tcl
	@echo "picture $@"
	@PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(PARTITION_MACROS))" PICTURE_DEF=$< PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/partition/picture.tcl > $(PARTITION_BUILD)/picture.log 2>&1

# block views of the final database, one session for each corner. The top must bring every input within
# PARTITION_INPUT_MAX_TRANSITION ns and load every output within its group's budget, which the views carry as pin limits
PARTITION_INPUT_MAX_TRANSITION = 0.5
$(PARTITION_BUILD)/tfm_partition_%.lib: $(PARTITION_BUILD)/final.def flow/partition/abstract.tcl flow/partition.mk \
		$(PARTITION_BOUNDARY_SDC)
	@echo "timing view $*"
	@$(partition_env) FLOW_LIBS="$(call corner_libs,$*)" TIMING_VIEW=1 CORNER=$* INPUT_MAX_TRANSITION=$(PARTITION_INPUT_MAX_TRANSITION) BOUNDARY_SDC=$(PARTITION_BOUNDARY_SDC) \
	STAGE_INPUT=$(PARTITION_BUILD)/final STAGE_OUTPUT=$(PARTITION_BUILD)/tfm_partition \
	$(call pnr_stage,flow/partition/abstract.tcl,$(PARTITION_BUILD)/abstract_$*.log)

$(PARTITION_BUILD)/tfm_partition.lef: $(PARTITION_BUILD)/tfm_partition_slow.lib
$(PARTITION_BUILD)/final.v $(PARTITION_BUILD)/final_spares.txt \
	$(foreach corner,slow typ fast,$(PARTITION_BUILD)/tfm_partition_$(corner).spef): $(PARTITION_BUILD)/final.def

PARTITION_VIEWS = $(PARTITION_BUILD)/tfm_partition.lef $(PARTITION_BUILD)/final.v \
	$(foreach corner,slow typ fast,$(PARTITION_BUILD)/tfm_partition_$(corner).lib $(PARTITION_BUILD)/tfm_partition_$(corner).spef)

.PHONY: floorplan-partition place-partition route-partition gds-partition ports-partition fill-partition views-partition \
	abstract-partition \
	signoff-partition
floorplan-partition: $(PARTITION_BUILD)/pdn.def
place-partition: $(PARTITION_BUILD)/placed.def $(PARTITION_BUILD)/placed.png
route-partition: $(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/routed.png
gds-partition: $(PARTITION_BUILD)/final.gds
ports-partition: $(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/port_buffers.png
fill-partition: $(PARTITION_BUILD)/fill.gds
views-partition: $(PARTITION_VIEWS)
abstract-partition: views-partition

signoff-partition: $(PARTITION_BUILD)/final.gds $(PARTITION_BUILD)/fill.gds $(PARTITION_VIEWS) \
		handoff-partition
	$(SIGNOFF) run signoff/tfm_partition.toml -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/tfm_partition
