include flow/common/common.mk
include tools/sim.mk

PYTHON ?= python3
SIGNOFF ?= signoff
POWER_JOBS = 4
comma = ,
POWER_BUILD = build/power
POWER_SIGNOFF = build/signoff-power
POWER_CONFIG = signoff/tfm_partition.toml
POWER_LIBS = $(CELL_LIB_typ) $(call sram_lib,1024x64 256x32,typ)
POWER_LAYOUT = build/tfm_partition/fill.def

# the capture-and-sum window of partition 0 in the frame run, taken in the project's own simulation: sign-off's
# bench may not reach into the design, so the monitor is bound in here only
PHASE_BUILD = $(POWER_BUILD)/phase
PHASE_WINDOW = $(PHASE_BUILD)/window.txt
PHASE_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PHASE_BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/tfm_top.json"))["bench"]["files"]))')

# The partitions run as the netlist of the layout under judgement, which the delay-solve run writes out, as in
# sign-off's power run. With the rtl the frame run is not the same cycle for cycle (it ends 148 cycles later), so
# a window taken there misses the netlist's.
PHASE_NETLIST = $(POWER_SIGNOFF)/solve/tfm_partition/layout/final.v
PHASE_FILES = $(PHASE_BUILD)/cells.v tb/tfm_sram_fault.sv tb/tfm_sram_models.sv \
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(filter-out rtl/partition/%,$(call design_files,tfm_top)) $(PHASE_BUILD)/partition.v \
	$(PHASE_BENCH_FILES) tb/tfm_phase_monitor.sv

$(PHASE_WINDOW): power-solve
	@mkdir -p $(PHASE_BUILD)
	@grep -v -E '^ sg13g2_(fill|antennanp)[a-z0-9_]* [^ ]+ \(.*\);$$' $(PHASE_NETLIST) > $(PHASE_BUILD)/partition.v
	@$(PYTHON) scripts/liberty_models.py --liberty $(CELL_LIB_typ) --out $(PHASE_BUILD)/cells.v \
		--require sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_tiehi sg13g2_tielo --netlist $(PHASE_BUILD)/partition.v --macro $(PHASE_MACROS)
	@$(call sim_build,$(PHASE_BUILD)/obj,tfm_tb,$(PHASE_FILES),$(PHASE_BUILD)/build.log) \
		|| { tail -5 $(PHASE_BUILD)/build.log; exit 1; }
	@$(call sim_bench,$(PHASE_BUILD)/obj,$(PHASE_BUILD)/frame.log,+test=frame +period_ns=10) \
		|| { tail -5 $(PHASE_BUILD)/frame.log; exit 1; }
	@grep -q '^BENCH PASS' $(PHASE_BUILD)/frame.log || { grep -m5 'FAIL' $(PHASE_BUILD)/frame.log; exit 1; }
	@grep -E '^WINDOW (sum_start_ns|sum_end_ns) [0-9]+$$' $(PHASE_BUILD)/frame.log | wc -l | grep -qx 2 \
		|| { echo "the frame run gave no capture-and-sum window:"; grep '^WINDOW' $(PHASE_BUILD)/frame.log; exit 1; }
	@{ echo "# written by make power-window from the frame run with tb/tfm_phase_monitor.sv"; \
		grep '^WINDOW' $(PHASE_BUILD)/frame.log; } > $@
	@cat $@

.PHONY: power-window
power-window: $(PHASE_WINDOW)

# one sign-off power run and its breakdown: $(call power_breakdown,NAME,WORKLOAD,TITLE[,CONFIGURATION])
# the runs read the present layout, and do not rebuild it
define power_breakdown
	@test -f $(POWER_LAYOUT) || { echo "no $(POWER_LAYOUT): make fill-partition first"; exit 1; }
	@mkdir -p $(POWER_BUILD)
	@$(SIGNOFF) run $(or $4,$(POWER_CONFIG)) -j $(POWER_JOBS) --only power $2 --out $(POWER_SIGNOFF)/$1/tfm_partition \
		> $(POWER_BUILD)/signoff_$1.log 2>&1; \
	status=$$?; tail -1 $(POWER_BUILD)/signoff_$1.log; exit $$status
	@$(PYTHON) scripts/power_breakdown.py --run $(POWER_SIGNOFF)/$1/tfm_partition $(POWER_ARGS) \
		--title "$3" --out $(POWER_BUILD)/breakdown_$1.rst
endef

POWER_ARGS = --liberty $(POWER_LIBS) --split u_solver --spare-prefix $(SPARE_PREFIX)

window_time = $$(awk '$$2 == "$1" { print $$3 }' $(PHASE_WINDOW))

# A window given with -D reaches [power] as text, which sign-off reads as the name of a figure, so the
# capture-and-sum run reads a copy of the configuration with the window's times in place.
POWER_SUM_CONFIG = $(POWER_BUILD)/sum/tfm_partition.toml

.PHONY: power-breakdown power-solve power-sum power-shift power-top-config power-top-solve power-top-shift \
	power-breakdown-bad
power-breakdown: power-solve power-sum power-shift power-top-solve power-top-shift

power-solve:
	$(call power_breakdown,solve,,Delay solve (test=workload$(comma) solve_start_ns to solve_end_ns))

power-sum: $(PHASE_WINDOW)
	@mkdir -p $(dir $(POWER_SUM_CONFIG))
	@sed -e '1i # written by make power-sum from $(POWER_CONFIG), with the window of $(PHASE_WINDOW)' \
		-e 's/^from_ns = "$$from"$$/from_ns = '$(call window_time,sum_start_ns)'/' \
		-e 's/^to_ns = "$$to"$$/to_ns = '$(call window_time,sum_end_ns)'/' $(POWER_CONFIG) > $(POWER_SUM_CONFIG)
	@grep -E -c '^(from|to)_ns = [0-9]+$$' $(POWER_SUM_CONFIG) | grep -qx 2 \
		|| { echo "$(POWER_SUM_CONFIG) did not take the window"; exit 1; }
	$(call power_breakdown,sum,-D workload=test=frame,Capture and sum (test=frame$(comma) partition 0 from solve end to last sum end),$(POWER_SUM_CONFIG))

# the scan-shift workload of make scan-ir
POWER_SHIFT_WORKLOAD = -D workload=test=scan -D from=shift_start_ns -D to=shift_end_ns -D mode=shift
power-shift:
	$(call power_breakdown,shift,$(POWER_SHIFT_WORKLOAD),Scan shift (test=scan$(comma) shift_start_ns to shift_end_ns))

# the top and its partitions
# Named as the partition macro's report, the partition's power-only run left the partitions at nothing (10.459 mW
# in the delay-solve window), so a copy of the configuration gives them that run's power_mw as power.macro_mw.
# Sign-off adds that figure in every workload of the top, the scan-shift one included.
POWER_TOP_CONFIG = $(POWER_BUILD)/top/tfm_top.toml
POWER_TOP_LAYOUT = build/tfm_top/fill.def
POWER_PARTITION_REPORT = $(POWER_SIGNOFF)/solve/tfm_partition/report.json
POWER_TOP_LIBS = $(CELL_LIB_typ) $(call sram_lib,512x32,typ) build/tfm_partition/tfm_partition_typ.lib
POWER_TOP_CLOCKS = core_clk host_clk scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3
POWER_TOP_REGISTERS = u_echo_ingress\.(west_data|east_data|echo_valid)
POWER_TOP_ARGS = --liberty $(POWER_TOP_LIBS) --clock $(POWER_TOP_CLOCKS) --level top --spare-prefix $(SPARE_PREFIX) \
	--block tfm_partition=$(POWER_PARTITION_REPORT) --registers '$(POWER_TOP_REGISTERS)'

power-top-config: power-solve
	@mkdir -p $(dir $(POWER_TOP_CONFIG))
	@power=$$($(PYTHON) -c 'import json, sys; print(repr(json.load(open(sys.argv[1]))["figures"]["power_mw"]))' \
		$(POWER_PARTITION_REPORT)) || exit 1; \
	sed -e '1i # written by make power-top-config from signoff/tfm_top.toml, each partition at the power_mw of $(POWER_PARTITION_REPORT)' \
		-e "/^\[power\]$$/a macro_mw.tfm_partition = $$power" signoff/tfm_top.toml > $(POWER_TOP_CONFIG)
	@grep -E -c '^macro_mw\.tfm_partition = [0-9.]+$$' $(POWER_TOP_CONFIG) | grep -qx 1 \
		|| { echo "$(POWER_TOP_CONFIG) did not take the partition's power"; exit 1; }

# $(call power_top_breakdown,NAME,WORKLOAD,TITLE)
define power_top_breakdown
	@test -f $(POWER_TOP_LAYOUT) || { echo "no $(POWER_TOP_LAYOUT): make fill-top first"; exit 1; }
	@$(SIGNOFF) run $(POWER_TOP_CONFIG) -j $(POWER_JOBS) --only power $2 --out $(POWER_SIGNOFF)/top_$1/tfm_top \
		> $(POWER_BUILD)/signoff_top_$1.log 2>&1; \
	status=$$?; tail -1 $(POWER_BUILD)/signoff_top_$1.log; exit $$status
	@$(PYTHON) scripts/power_breakdown.py --run $(POWER_SIGNOFF)/top_$1/tfm_top $(POWER_TOP_ARGS) \
		--title "$3" --out $(POWER_BUILD)/breakdown_top_$1.rst
endef

power-top-solve: power-top-config
	$(call power_top_breakdown,solve,,Top$(comma) delay solve (test=workload$(comma) solve_start_ns to solve_end_ns))

power-top-shift: power-top-config
	$(call power_top_breakdown,shift,$(POWER_SHIFT_WORKLOAD),Top$(comma) scan shift (test=scan$(comma) shift_start_ns to shift_end_ns))

# Damaged copies of the delay-solve runs: each must fail the breakdown with its own message. A case damages the
# partition's power/instances.tsv unless its lines name another run (top) or file (report.json,
# activity/activity.tcl, or block/report.json, the partition's run as the top reads it).
POWER_BAD = $(POWER_BUILD)/bad
POWER_BAD_RUN = $(POWER_SIGNOFF)/solve/tfm_partition
POWER_BAD_TOP_RUN = $(POWER_SIGNOFF)/top_solve/tfm_top
POWER_BAD_CASES = tests/cases/power_breakdown_bad
power-breakdown-bad:
	@test -f $(POWER_BAD_RUN)/report.json || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-solve
	@test -f $(POWER_BAD_TOP_RUN)/report.json \
		|| $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-top-solve
	@rm -rf $(POWER_BAD); mkdir -p $(POWER_BAD)
	@for damage in $(POWER_BAD_CASES)/*.sed; do \
		name=$$(basename $$damage .sed); \
		folder=$(POWER_BAD)/$$name; \
		mkdir -p $$folder/power $$folder/activity $$folder/block; \
		if [ "$$(sed -n 's/^# run: //p' $$damage)" = top ]; then \
			run=$(POWER_BAD_TOP_RUN); arguments="$(POWER_TOP_ARGS)"; \
			cp $(POWER_PARTITION_REPORT) $$folder/block/report.json; \
			arguments=$$(echo "$$arguments" | sed "s|=$(POWER_PARTITION_REPORT)|=$$folder/block/report.json|"); \
		else \
			run=$(POWER_BAD_RUN); arguments="$(POWER_ARGS)"; \
		fi; \
		file=$$(sed -n 's/^# file: //p' $$damage); file=$${file:-power/instances.tsv}; \
		for copied in report.json power/instances.tsv activity/activity.tcl; do cp $$run/$$copied $$folder/$$copied; done; \
		cp $$folder/$$file $$folder/$$file.good; \
		sed -f $$damage $$folder/$$file.good > $$folder/$$file; \
		if cmp -s $$folder/$$file.good $$folder/$$file; then \
			echo "$$damage changed nothing"; exit 1; \
		fi; \
		expected=$$(sed -n 's/^# fails with: //p' $$damage); \
		if eval $(PYTHON) scripts/power_breakdown.py --run $$folder --netlist $$run/layout/final.v $$arguments \
			--out $$folder/breakdown.rst > $(POWER_BAD)/$$name.log 2>&1; then \
			echo "the breakdown passed the damaged input $$name"; exit 1; \
		elif grep -q -E "$$expected" $(POWER_BAD)/$$name.log; then \
			echo "the breakdown failed $$name, as it must: $$(grep -m1 -E "$$expected" $(POWER_BAD)/$$name.log)"; \
		else \
			echo "the breakdown failed $$name, but not with '$$expected':"; tail -3 $(POWER_BAD)/$$name.log; exit 1; \
		fi; \
	done
