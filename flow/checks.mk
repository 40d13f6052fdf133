include flow/common/common.mk
include tools/sim.mk
include tools/checks.mk

PYTHON ?= python3
CHECKS_BUILD = build/checks

# the layout stage under check, for each level
CHECK_STAGE ?= final
CHECK_STAGE_tfm_partition ?= $(CHECK_STAGE)
CHECK_STAGE_tfm_top ?= $(CHECK_STAGE)
CHECK_NETLIST_tfm_partition ?= build/tfm_partition/$(CHECK_STAGE_tfm_partition).v
CHECK_NETLIST_tfm_top ?= build/tfm_top/$(CHECK_STAGE_tfm_top).v
CHECK_NETLISTS = $(CHECK_NETLIST_tfm_top) $(CHECK_NETLIST_tfm_partition)

# parasitics: the routed level's own extraction, or else an estimate from the stage's placement
routed_stage_tfm_partition = final
routed_stage_tfm_top = final
routed_spef_tfm_partition = build/tfm_partition/tfm_partition_$1.spef
routed_spef_tfm_top = build/tfm_top/tfm_top_$1.spef
check_spef = $(or $(CHECK_SPEF_$1_$2),$(if $(filter $(routed_stage_$1),$(CHECK_STAGE_$1)),$(call routed_spef_$1,$2),$(CHECKS_BUILD)/parasitics/$1_estimated.spef))
CHECK_DATABASE_tfm_partition ?= build/tfm_partition/$(CHECK_STAGE_tfm_partition).odb
CHECK_DATABASE_tfm_top ?= build/tfm_top/$(CHECK_STAGE_tfm_top).odb

# flat timing is ideal until the top has its clock tree
CHECK_FLAT_CLOCKS ?= $(if $(filter placed,$(CHECK_STAGE_tfm_top)),ideal,propagated)

KIT_CELL_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_CELL_LIBERTY = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_MACROS = 1024x64 256x32 512x32
sram_model = $(foreach size,$1,$(call kit_view,verilog,RM_IHPSG13_1P_$(size)_c2_bm_bist.v))
SRAM_MODELS = $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(call sram_model,$(CHECK_MACROS))
check_sram_lib = $(foreach size,$1,$(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(SRAM_CORNER_$2).lib)
check_libs = $(CELL_LIB_$1) $(call check_sram_lib,$(CHECK_MACROS),$1)

INSERTION_LIMIT = 5.1
SEPARATION_LIMIT = 6.0
POSITION_LIMIT = 430000

.PHONY: project-checks project-checks-bad scan-sim scan-sim-partition scan-sim-top scan-sim-chip scan-sim-bad \
	reset-check reset-check-bad flat-timing flat-timing-bad insertion-delay insertion-delay-bad \
	edge-separation edge-separation-bad position position-bad check-parasitics clock-arrivals

project-checks: scan-sim reset-check flat-timing insertion-delay edge-separation position check-supply fill-xor fill-timing \
	hierarchy-timing boundary-check boundary-timing abstract-check revision-check spare-check

# each damaged input must make its check fail
project-checks-bad: scan-sim-bad reset-check-bad flat-timing-bad insertion-delay-bad edge-separation-bad position-bad \
	check-supply-bad fill-xor-bad fill-timing-bad extra-rules-bad hierarchy-timing-bad boundary-check-bad boundary-timing-bad abstract-check-bad \
	revision-check-bad spare-check-bad

# must fail: $(call expect_failure,TARGET,LOG,MESSAGE)
expect_failure = if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $1 > $2 2>&1; then \
		echo "$1 passed a damaged input"; exit 1; \
	elif grep -q -E '$3' $2; then \
		echo "$1 failed on its damaged input, as it must:"; grep -m3 -E '$3' $2 | sed 's/^/  /'; \
	else \
		echo "$1 failed, but not with '$3'"; tail -5 $2; exit 1; \
	fi

# scan shift through every chain: $(call scan_sim,NAME,TOP,CHAINS,GROUPS,NETLISTS,HARNESS,MORE FILES)
define scan_sim
	@mkdir -p $(CHECKS_BUILD)/scan_$1
	@$(PYTHON) scripts/scan_chains.py --top $2 --chains $3 --spare-prefix $(SPARE_PREFIX) --out $(CHECKS_BUILD)/scan_$1/chains.txt $5 \
		> $(CHECKS_BUILD)/scan_$1/chains.log; status=$$?; tail -1 $(CHECKS_BUILD)/scan_$1/chains.log; exit $$status
	@printf '%s\n' -DFUNCTIONAL $(SRAM_MODELS) $(KIT_CELL_MODELS) $5 $7 tests/scan_sim/$6 tests/scan_sim/tfm_scan_tb.sv \
		> $(CHECKS_BUILD)/scan_$1/files.f
	@start=$$(date +%s); \
	$(call sim_run,$(CHECKS_BUILD)/scan_$1/files.f,tfm_scan_tb,$(CHECKS_BUILD)/scan_$1/sim.log,$(SIM_GATE_OPTIONS) \
		$(SIM_ZERO_MEMORIES) +chains=$(CHECKS_BUILD)/scan_$1/chains.txt +groups=$4); \
	status=$$?; \
	grep -E '^SCAN (PASS|FAIL)' $(CHECKS_BUILD)/scan_$1/sim.log | head -8; \
	echo "scan $1: $$(($$(date +%s) - start)) s"; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(CHECKS_BUILD)/scan_$1/sim.log
endef

scan-sim: scan-sim-partition scan-sim-top scan-sim-chip

scan-sim-partition:
	$(call scan_sim,partition,tfm_partition,6,1,$(CHECK_NETLIST_tfm_partition),scan_partition.sv)

# the top alone, with the partitions held quiet
scan-sim-top:
	$(call scan_sim,top,tfm_top,8,5,$(CHECK_NETLIST_tfm_top),scan_chip.sv,tests/scan_sim/tfm_partition_stub.sv)

scan-sim-chip:
	$(call scan_sim,chip,tfm_top,32,5,$(CHECK_NETLISTS),scan_chip.sv)

# the partition with tests/cases/scan_sim_bad/damage.sed applied to a copy of its netlist
scan-sim-bad:
	@$(call expect_failure,scan-sim-damaged,$(CHECKS_BUILD)/scan_bad.log,SCAN FAIL)

.PHONY: scan-sim-damaged
scan-sim-damaged:
	@mkdir -p $(CHECKS_BUILD)/scan_damaged
	@sed -f tests/cases/scan_sim_bad/damage.sed $(CHECK_NETLIST_tfm_partition) > $(CHECKS_BUILD)/scan_damaged/partition.v
	@! cmp -s $(CHECK_NETLIST_tfm_partition) $(CHECKS_BUILD)/scan_damaged/partition.v
	$(call scan_sim,damaged,tfm_partition,6,1,$(CHECKS_BUILD)/scan_damaged/partition.v,scan_partition.sv)

# spare cells of each level in its last database: $(call spare_check,LEVEL,DATABASE,LIST,KEEP-OUTS,LIBRARIES,CONSTRAINTS,LOG,DAMAGE)
spare_check = ( LEVEL=$1 DATABASE=$2 SPARE_LIST=$3 KEEPOUT="$(strip $4)" CHECK_LIBS="$(strip $5)" CHECK_SDC=$(strip $6) $(if $8,DAMAGE=$8) \
	$(spare_settings) SPARE_SHARE_LIMIT=$(SPARE_SHARE_LIMIT) $(call pnr_check,scripts/spare_cells.tcl,$7) ); \
	status=$$?; grep -E '^(PASS|FAIL)|passed|damaging' $7 || tail -3 $7; exit $$status
spare_check_partition = $(call spare_check,tfm_partition,$(PARTITION_BUILD)/fill.odb,$(PARTITION_BUILD)/final_spares.txt,\
	RM_IHPSG13_1P_* $(PARTITION_MACRO_HALO),$(call corner_libs,slow),$(PARTITION_SDC),$1,$2)
spare_check_top = $(call spare_check,tfm_top,$(TOP_BUILD)/fill.odb,$(TOP_BUILD)/final_spares.txt,\
	tfm_partition $(TOP_PARTITION_HALO) RM_IHPSG13_1P_* $(TOP_IMAGE_BUFFER_HALO),$(call top_corner_libs,slow),\
	constraints/tfm_top_func.sdc,$1,$2)

.PHONY: spare-check spare-check-partition spare-check-top spare-check-bad spare-check-damaged
spare-check:
	@status=0; \
	$(MAKE) --no-print-directory spare-check-partition || status=1; \
	$(MAKE) --no-print-directory spare-check-top || status=1; \
	exit $$status

spare-check-partition: $(PARTITION_BUILD)/fill.def
	@mkdir -p $(CHECKS_BUILD)/spares
	@$(call spare_check_partition,$(CHECKS_BUILD)/spares/tfm_partition.log)

spare-check-top: $(TOP_BUILD)/fill.def
	@mkdir -p $(CHECKS_BUILD)/spares
	@$(call spare_check_top,$(CHECKS_BUILD)/spares/tfm_top.log)

# the partition with three groups removed, a flop's input untied, inverters driving nets, one of them in a path,
# and a flop on a chain and free to move, made in memory; each of these items must fail
SPARE_BAD_ITEMS = reach ties outputs dont_touch fixed chains timing list
spare-check-damaged: $(PARTITION_BUILD)/fill.def
	@mkdir -p $(CHECKS_BUILD)/spares
	@$(call spare_check_partition,$(CHECKS_BUILD)/spares/damaged.log,tests/cases/spares_bad/damage.tcl)

spare-check-bad:
	@$(call expect_failure,spare-check-damaged,$(CHECKS_BUILD)/spares_bad.log,FAIL reach)
	@for item in $(SPARE_BAD_ITEMS); do \
		grep -q "^FAIL $$item " $(CHECKS_BUILD)/spares_bad.log || { echo "spare-check passed $$item on the damaged input"; exit 1; }; \
	done; echo "spare-check failed $(SPARE_BAD_ITEMS) on the damaged input"

# four-state reset of the chip and a lone partition: $(call reset_check,NAME,DESIGN FILES,PLUSARGS)
define reset_check
	@mkdir -p $(CHECKS_BUILD)/reset
	@printf '%s\n' -DFUNCTIONAL $(SRAM_MODELS) $(KIT_CELL_MODELS) $2 tests/reset_check/tfm_reset_tb.sv \
		> $(CHECKS_BUILD)/reset/$1.f
	@$(call sim_run,$(CHECKS_BUILD)/reset/$1.f,tfm_reset_tb,$(CHECKS_BUILD)/reset/$1.log,$(SIM_GATE_OPTIONS) $3); \
	status=$$?; \
	grep -m4 -E '^RESET (PASS|FAIL)|RESET FAIL' $(CHECKS_BUILD)/reset/$1.log | sed 's/^/$1: /'; \
	[ $$status -eq 0 ] && grep -q '^RESET PASS' $(CHECKS_BUILD)/reset/$1.log
endef

reset-check:
	$(call reset_check,rtl,$(call design_files,tfm_top))
	$(call reset_check,synth,build/tfm_top/synth.v build/tfm_partition/synth.v)
	$(call reset_check,layout,$(CHECK_NETLISTS))

# the damage leaves core_rst_n high from power-up
reset-check-bad:
	@$(call expect_failure,reset-check-damaged,$(CHECKS_BUILD)/reset_bad.log,RESET FAIL)

.PHONY: reset-check-damaged
reset-check-damaged:
	$(call reset_check,damaged,$(CHECK_NETLISTS),+damage=core_reset)

# estimated parasitics of a placed level
$(CHECKS_BUILD)/parasitics/%_estimated.spef: FORCE
	@mkdir -p $(dir $@)
	@CHECK_LIBS="$(call check_libs,slow)" CHECK_DATABASE=$(CHECK_DATABASE_$*) CHECK_RC=$(RC_SCRIPT) CHECK_SPEF=$@ \
	$(call pnr_check,scripts/placement_parasitics.tcl,$(CHECKS_BUILD)/parasitics/$*.log) \
	|| { tail -5 $(CHECKS_BUILD)/parasitics/$*.log; exit 1; }

check_parasitics = $(filter $(CHECKS_BUILD)/parasitics/%,$(call check_spef,tfm_top,slow) $(call check_spef,tfm_partition,slow))
check-parasitics: $(check_parasitics)

# one flat session: $(call flat_session,SCRIPT,MODE,CORNER,CLOCKS,LOG,DAMAGE[,CONSTRAINTS])
flat_session = CHECK_LIBS="$(call check_libs,$3)" \
	CHECK_TOP_NETLIST=$(CHECK_NETLIST_tfm_top) CHECK_PARTITION_NETLIST=$(CHECK_NETLIST_tfm_partition) \
	CHECK_TOP_SPEF=$(call check_spef,tfm_top,$3) CHECK_PARTITION_SPEF=$(call check_spef,tfm_partition,$3) \
	CHECK_SDC=$(or $(strip $7),constraints/tfm_top_$2.sdc) CHECK_MODE=$2 CHECK_CORNER=$3 CHECK_CLOCKS=$(strip $4) DAMAGE=$6 \
	INSERTION_LIMIT=$(INSERTION_LIMIT) SEPARATION_LIMIT=$(SEPARATION_LIMIT) SPARE_PREFIX=$(SPARE_PREFIX) \
	$(call pnr_check,$1,$5)

FLAT_MODES = func shift capture
FLAT_CORNERS = slow fast

# one session with its summary, in a recipe that keeps status: $(call flat_step,SCRIPT,MODE,CORNER,CLOCKS,LOG,LINES)
flat_step = { $(call flat_session,$1,$2,$3,$4,$5,$(DAMAGE)) || status=1; grep -E '$(strip $6)' $5 || tail -3 $5; };

# slack at every port of the flat design in one mode and corner, under the constraints at the top's ports and
# under the hand-off constraints they were moved from (the copy that the moving session read); make read-views
# holds the top's views and the constraints at the ports to them
FLAT_PORT_MODES = func shift capture
FLAT_PORT_CORNERS = slow fast
FLAT_PORTS_DIR ?= $(CHECKS_BUILD)/flat_ports
FLAT_PORTS_SDC_DIR ?= $(TOP_BUILD)/handoff
flat_port_mode = $(word 1,$(subst _, ,$1))
flat_port_corner = $(word 2,$(subst _, ,$1))
flat_port_files = $(foreach mode,$(FLAT_PORT_MODES),$(foreach corner,$(FLAT_PORT_CORNERS),$(FLAT_PORTS_DIR)/$(mode)_$(corner)$1.txt))
flat_port_inputs = $(CHECK_NETLISTS) \
	$(foreach corner,slow fast,$(call check_spef,tfm_top,$(corner)) $(call check_spef,tfm_partition,$(corner))) \
	scripts/flat_ports.tcl scripts/port_slacks.tcl scripts/flat_design.tcl
# $(call flat_ports_session,MODE_CORNER,CONSTRAINTS,OUTPUT)
flat_ports_session = @mkdir -p $(dir $3); \
	CHECK_PORTS=$3.new $(call flat_session,scripts/flat_ports.tcl,$(call flat_port_mode,$1),$(call flat_port_corner,$1),\
		propagated,$3.log,,$2) || { tail -5 $3.log; exit 1; }; \
	mv $3.new $3; tail -1 $3.log
$(call flat_port_files,): $(FLAT_PORTS_DIR)/%.txt: $(FLAT_PORTS_SDC_DIR)/tfm_top_%_ports.sdc $(flat_port_inputs)
	$(call flat_ports_session,$*,$<,$@)
$(call flat_port_files,_handoff): $(FLAT_PORTS_DIR)/%_handoff.txt: $(FLAT_PORTS_SDC_DIR)/tfm_top_%_ports.sdc $(flat_port_inputs)
	$(call flat_ports_session,$*,$<.read,$@)

# timing at every partition pin, with the partitions flat and through their views, under the top's hand-off
# constraints of each mode: the views that the top's sign-off times through must agree with flat
HIERARCHY_MODES = func shift capture
HIERARCHY_CORNERS = slow fast
HIERARCHY_BUILD = $(CHECKS_BUILD)/partition_pins
HIERARCHY_PARTITION_VIEWS ?= views/tfm_partition
hierarchy_libs = $(call check_libs,$1) $(HIERARCHY_PARTITION_VIEWS)/tfm_partition_$1.lib
# $(call hierarchy_session,SESSION,MODE,CORNER): one session, which keeps the recipe's status
hierarchy_session = { CHECK_SESSION=$1 CHECK_PINS=$(HIERARCHY_BUILD)/$1_$2_$3.txt \
	$(if $(filter flat,$1),$(call flat_session,scripts/partition_pins.tcl,$2,$3,propagated,$(HIERARCHY_BUILD)/$1_$2_$3.log,,\
		$(HANDOFF_DIR)/tfm_top/tfm_top_$2.sdc),\
	CHECK_LIBS="$(call hierarchy_libs,$3)" CHECK_TOP_NETLIST=$(CHECK_NETLIST_tfm_top) \
		CHECK_TOP_SPEF=$(call check_spef,tfm_top,$3) CHECK_SDC=$(HANDOFF_DIR)/tfm_top/tfm_top_$2.sdc \
		CHECK_MODE=$2 CHECK_CORNER=$3 $(call pnr_check,scripts/partition_pins.tcl,$(HIERARCHY_BUILD)/$1_$2_$3.log)) \
	|| { status=1; tail -3 $(HIERARCHY_BUILD)/$1_$2_$3.log; }; tail -1 $(HIERARCHY_BUILD)/$1_$2_$3.log; };

# the sessions, which make boundary-timing reads too; each mode and corner, flat and through the views
.PHONY: hierarchy-sessions hierarchy-timing hierarchy-timing-bad
hierarchy-sessions: handoff-top $(CHECK_NETLISTS) scripts/partition_pins.tcl scripts/partition_pin_slacks.tcl \
		scripts/hierarchical_design.tcl scripts/flat_design.tcl \
		$(foreach corner,$(HIERARCHY_CORNERS),$(call check_spef,tfm_top,$(corner)) $(call check_spef,tfm_partition,$(corner)))
	@rm -rf $(HIERARCHY_BUILD); mkdir -p $(HIERARCHY_BUILD)
	@status=0; \
	$(foreach mode,$(HIERARCHY_MODES),$(foreach corner,$(HIERARCHY_CORNERS),$(foreach session,flat hierarchical,\
		$(call hierarchy_session,$(session),$(mode),$(corner))))) \
	[ $$status = 0 ]

hierarchy-timing: hierarchy-sessions scripts/compare_partition_pins.py
	@$(PYTHON) scripts/compare_partition_pins.py --folder $(HIERARCHY_BUILD) --modes $(HIERARCHY_MODES) \
		--corners $(HIERARCHY_CORNERS) --exception-pins rst_n --report build/signoff/tfm_top/report.json \
		> $(HIERARCHY_BUILD)/summary.txt; \
	status=$$?; cat $(HIERARCHY_BUILD)/summary.txt; exit $$status

# the partition's views with every slow table 10% faster must fail it at a partition pin, where the real views
# pass; which partition shows the difference first follows the top's layout
hierarchy-timing-bad:
	@rm -rf $(CHECKS_BUILD)/hierarchy_bad_views
	@$(PYTHON) tests/cases/read_views_bad/damage.py views/tfm_partition $(CHECKS_BUILD)/hierarchy_bad_views tfm_partition 0.9
	@$(call expect_failure,hierarchy-timing HIERARCHY_PARTITION_VIEWS=$(CHECKS_BUILD)/hierarchy_bad_views \
		HIERARCHY_BUILD=$(CHECKS_BUILD)/partition_pins_bad,$(CHECKS_BUILD)/hierarchy_timing_bad.log,DIFFERS u_partition_[0-3]/)

.PHONY: flat-ports
flat-ports: $(call flat_port_files,) $(call flat_port_files,_handoff)

flat-timing: check-parasitics
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_step,scripts/flat_timing.tcl,$(mode),$(corner),\
		$(CHECK_FLAT_CLOCKS),$(CHECKS_BUILD)/flat_timing/$(mode)_$(corner).log,^(mode|parasitics|(func|shift|capture) |PASS|FAIL)))) \
	exit $$status

flat-timing-bad:
	@$(call expect_failure,flat-timing FLAT_MODES=func FLAT_CORNERS=slow DAMAGE=tests/cases/flat_timing_bad/damage.tcl,$(CHECKS_BUILD)/flat_timing_bad.log,FAIL flat timing func slow: negative setup)

insertion-delay: check-parasitics
	@mkdir -p $(CHECKS_BUILD)/insertion_delay
	@status=0; \
	$(call flat_step,scripts/insertion_delay.tcl,func,slow,propagated,$(CHECKS_BUILD)/insertion_delay/func_slow.log,\
		^(mode|parasitics|core_clk|flops|memories|  |only|no flop|[0-9]+ (spare flop )?clock pins|PASS|FAIL)) \
	exit $$status

# the latest clock arrival at the top's flops and at each partition's, in every mode at both corners: a report of how
# the top's tree meets the partitions' latency
clock-arrivals: check-parasitics
	@mkdir -p $(CHECKS_BUILD)/clock_arrivals
	@status=0; \
	$(foreach mode,func shift capture,$(foreach corner,$(FLAT_CORNERS),$(call flat_step,scripts/clock_arrivals.tcl,$(mode),$(corner),propagated,\
		$(CHECKS_BUILD)/clock_arrivals/$(mode)_$(corner).log,^(mode|arrival|[0-9]+ spare|FAIL)))) \
	exit $$status

insertion-delay-bad:
	@$(call expect_failure,insertion-delay DAMAGE=tests/cases/insertion_delay_bad/damage.tcl,$(CHECKS_BUILD)/insertion_delay_bad.log,memories: .* 36 of 36 above)

edge-separation: check-parasitics
	@mkdir -p $(CHECKS_BUILD)/edge_separation
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_step,scripts/edge_separation.tcl,shift,$(corner),propagated,\
		$(CHECKS_BUILD)/edge_separation/shift_$(corner).log,^(mode|parasitics|group|u_|[0-9]+ spare|PASS|FAIL))) \
	exit $$status

edge-separation-bad:
	@$(call expect_failure,edge-separation FLAT_CORNERS=slow DAMAGE=tests/cases/edge_separation_bad/damage.tcl,$(CHECKS_BUILD)/edge_separation_bad.log,group 2 to group 3: .* below)

# each filled layout without its fill is the unfilled one, shape for shape on every layer
FILL_XOR_BUILD = $(CHECKS_BUILD)/fill_xor
fill_xor = $(PYTHON) scripts/fill_xor.py --filled $1 --reference $2 > $3 2>&1; status=$$?; tail -3 $3; exit $$status

.PHONY: fill-xor fill-xor-bad fill-xor-damaged
fill-xor: build/tfm_partition/fill.gds build/tfm_top/fill.gds
	@mkdir -p $(FILL_XOR_BUILD)
	@status=0; \
	( $(call fill_xor,build/tfm_partition/fill.gds,build/tfm_partition/final.gds,$(FILL_XOR_BUILD)/tfm_partition.log) ) || status=1; \
	( $(call fill_xor,build/tfm_top/fill.gds,build/tfm_top/final.gds,$(FILL_XOR_BUILD)/tfm_top.log) ) || status=1; \
	exit $$status

# a copy of the filled partition with one wire removed and one fill tile on the drawing datatype
fill-xor-damaged: build/tfm_partition/fill.gds
	@mkdir -p $(FILL_XOR_BUILD)
	@$(PYTHON) tests/cases/fill_xor_bad/damage.py build/tfm_partition/fill.gds $(FILL_XOR_BUILD)/damaged.gds
	@$(call fill_xor,$(FILL_XOR_BUILD)/damaged.gds,build/tfm_partition/final.gds,$(FILL_XOR_BUILD)/damaged.log)

fill-xor-bad:
	@$(call expect_failure,fill-xor-damaged,$(CHECKS_BUILD)/fill_xor_bad.log,FAIL fill xor)

# the kit's extra rules on the filled top in deep mode, which keeps the partitions as cells: sign-off runs them
# flat, and there they outgrow the machine's memory
EXTRA_RULES_BUILD = $(CHECKS_BUILD)/extra-rules
.PHONY: extra-rules-deep extra-rules-damaged extra-rules-bad
extra-rules-deep: build/tfm_top/fill.gds
	@$(PYTHON) scripts/extra_rules.py --gds build/tfm_top/fill.gds --top tfm_top --threads 4 --out $(EXTRA_RULES_BUILD)/tfm_top

# Metal1 fill too narrow and too close
extra-rules-damaged:
	@mkdir -p $(EXTRA_RULES_BUILD)/damaged
	@$(PYTHON) tests/cases/extra_rules_bad/draw.py $(EXTRA_RULES_BUILD)/damaged/damaged.gds
	@$(PYTHON) scripts/extra_rules.py --gds $(EXTRA_RULES_BUILD)/damaged/damaged.gds --top extra_rules_bad --threads 1 \
		--timeout 600 --out $(EXTRA_RULES_BUILD)/damaged

extra-rules-bad:
	@$(call expect_failure,extra-rules-damaged,$(CHECKS_BUILD)/extra_rules_bad.log,FAIL extra rules: .*M1Fil.a1 [0-9]+, M1Fil.b [0-9]+)

# the sign-off bench's long run on the rtl
POSITION_BUILD = $(CHECKS_BUILD)/position
BENCH_SRAM_MODELS = tb/tfm_sram_fault.sv tb/tfm_sram_models.sv \
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POSITION_FILES = $(POSITION_BUILD)/cells.v $(BENCH_SRAM_MODELS) $(call design_files,tfm_top) \
	$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/tfm_top.json"))["bench"]["files"]))')

position:
	@mkdir -p $(POSITION_BUILD)
	@$(PYTHON) scripts/liberty_models.py --liberty $(KIT_CELL_LIBERTY) --out $(POSITION_BUILD)/cells.v \
		--require sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_tiehi sg13g2_tielo
	@$(call sim_build,$(POSITION_BUILD)/obj,tfm_tb,$(POSITION_FILES),$(POSITION_BUILD)/build.log) \
		|| { tail -5 $(POSITION_BUILD)/build.log; exit 1; }
	@start=$$(date +%s); \
	$(call sim_bench,$(POSITION_BUILD)/obj,$(POSITION_BUILD)/run.log,+test=position +period_ns=10); \
	status=$$?; \
	echo "position run: $$(($$(date +%s) - start)) s, exit $$status"; \
	$(PYTHON) scripts/check_figure.py --log $(POSITION_BUILD)/run.log --figure position_cycles --max $(POSITION_LIMIT) \
		&& [ $$status -eq 0 ]

# the run's own log, damaged in two ways: the figure raised past the limit, and the figure missing
position-bad:
	@test -f $(POSITION_BUILD)/run.log || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) position
	@sed 's/^FIGURE position_cycles .*/FIGURE position_cycles $(shell expr $(POSITION_LIMIT) + 1)/' \
		$(POSITION_BUILD)/run.log > $(POSITION_BUILD)/run_over.log
	@grep -v '^FIGURE position_cycles' $(POSITION_BUILD)/run.log > $(POSITION_BUILD)/run_missing.log
	@for log in run_over run_missing; do \
		if $(PYTHON) scripts/check_figure.py --log $(POSITION_BUILD)/$$log.log --figure position_cycles \
			--max $(POSITION_LIMIT); then \
			echo "the position check passed $$log.log"; exit 1; \
		fi; \
	done; \
	echo "the position check failed both damaged logs, as it must"

# the REVISION bits read from their tie cells in the synthesized and final netlists, each pair abutting in the final
# layout; a netlist that reads a constant and a pair pulled apart must fail
REVISION_BUILD = $(CHECKS_BUILD)/revision
revision_check = $(PYTHON) scripts/revision_ties.py --package rtl/tfm_pkg.sv --lef $(CELL_LEF) --netlist $1 --def $2

.PHONY: revision-check revision-check-damaged revision-check-bad
revision-check: $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.def
	@$(call revision_check,$(TOP_BUILD)/synth.v $(TOP_BUILD)/final.v,$(TOP_BUILD)/final.def)

revision-check-damaged: $(TOP_BUILD)/final.def
	@mkdir -p $(REVISION_BUILD)
	@$(PYTHON) tests/cases/revision_bad/damage.py $(TOP_BUILD)/final.v $(TOP_BUILD)/final.def \
		$(REVISION_BUILD)/damaged.v $(REVISION_BUILD)/damaged.def
	@$(call revision_check,$(REVISION_BUILD)/damaged.v,$(REVISION_BUILD)/damaged.def)

revision-check-bad:
	@mkdir -p $(REVISION_BUILD)
	@$(call expect_failure,revision-check-damaged,$(REVISION_BUILD)/bad.log,FAIL revision: .*(reads no net|does not abut))
