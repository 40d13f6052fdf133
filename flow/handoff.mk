# hand-off views of both levels, collected from the routed layouts into build/handoff/<level>/
HANDOFF_DIR = build/handoff
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow typ fast
# the last release's manifests, whose files the hand-off names as replaced or unchanged
HANDOFF_PREVIOUS = views/release-1.6
HANDOFF_PREVIOUS_RELEASE = 1.6

# the netlist with supply pins and each mode's constraints, from the routed database
$(PARTITION_BUILD)/handoff/tfm_partition_supplies.v: $(PARTITION_BUILD)/final.def \
		$(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_BUILD)/tfm_partition_$(corner).spef) \
		flow/handoff.tcl $(partition_constraints) constraints/tfm_partition_shift.sdc constraints/tfm_partition_capture.sdc
	@mkdir -p $(dir $@)
	@for mode in $(HANDOFF_MODES); do \
		$(partition_env) $(foreach corner,$(HANDOFF_CORNERS),FLOW_LIBS_$(corner)="$(call corner_libs,$(corner))") \
		STAGE_INPUT=$(PARTITION_BUILD)/final HANDOFF_STEM=$(PARTITION_BUILD)/handoff/tfm_partition \
		HANDOFF_SPEF_STEM=$(PARTITION_BUILD)/tfm_partition HANDOFF_MODE=$$mode \
		HANDOFF_SDC=constraints/tfm_partition_$$mode.sdc \
		$(call pnr_stage,flow/handoff.tcl,$(PARTITION_BUILD)/handoff/handoff_$$mode.log) || exit 1; \
	done

$(TOP_BUILD)/handoff/tfm_top_supplies.v: $(TOP_BUILD)/final.def $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/tfm_top_$(corner).spef) \
		flow/handoff.tcl $(wildcard constraints/tfm_top_*.sdc)
	@mkdir -p $(dir $@)
	@for mode in $(HANDOFF_MODES); do \
		$(top_env) $(foreach corner,$(HANDOFF_CORNERS),FLOW_LIBS_$(corner)="$(call top_timing_libs,$(corner))") \
		STAGE_INPUT=$(TOP_BUILD)/final HANDOFF_STEM=$(TOP_BUILD)/handoff/tfm_top \
		HANDOFF_SPEF_STEM=$(TOP_BUILD)/tfm_top HANDOFF_MODE=$$mode \
		HANDOFF_SDC=constraints/tfm_top_$$mode.sdc \
		$(call pnr_stage,flow/handoff.tcl,$(TOP_BUILD)/handoff/handoff_$$mode.log) || exit 1; \
	done

# each mode's constraints at the top's ports, for a chip that times the top from its Liberty views: one session
# for each mode and corner, which takes every budget from its reference register to the clock pin
HANDOFF_PORT_MODES = func shift capture
handoff_ports_sdc = $(foreach mode,$(HANDOFF_PORT_MODES),$(foreach corner,$(HANDOFF_CORNERS),$1/tfm_top_$(mode)_$(corner)_ports.sdc))
$(call handoff_ports_sdc,$(TOP_BUILD)/handoff): $(TOP_BUILD)/handoff/tfm_top_%_ports.sdc: $(TOP_BUILD)/handoff/tfm_top_supplies.v \
		flow/handoff_ports.tcl $(RC_SCRIPT)
	@$(top_env) FLOW_LIBS="$(call top_timing_libs,$(word 2,$(subst _, ,$*)))" STAGE_INPUT=$(TOP_BUILD)/final \
	HANDOFF_SDC=$(TOP_BUILD)/handoff/tfm_top_$(word 1,$(subst _, ,$*)).sdc \
	HANDOFF_SPEF=$(TOP_BUILD)/tfm_top_$(word 2,$(subst _, ,$*)).spef HANDOFF_PORTS_SDC=$@ \
	$(call pnr_stage,flow/handoff_ports.tcl,$(TOP_BUILD)/handoff/ports_$*.log)

.PHONY: handoff handoff-partition handoff-top
handoff: handoff-partition handoff-top

# each level hands off its filled layout, in place of the unfilled stream of the same database
handoff-partition: $(PARTITION_BUILD)/final.gds $(PARTITION_BUILD)/fill.gds $(PARTITION_VIEWS) \
		$(PARTITION_BUILD)/handoff/tfm_partition_supplies.v $(PARTITION_BUILD)/final_spares.txt
	$(PYTHON) flow/handoff.py --level tfm_partition --build $(PARTITION_BUILD) --out $(HANDOFF_DIR)/tfm_partition \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --timing-mode all \
		--layout final --gds $(PARTITION_BUILD)/fill.gds --replaces $(PARTITION_BUILD)/final.gds \
		--spares $(PARTITION_BUILD)/final_spares.txt \
		--previous $(HANDOFF_PREVIOUS)/tfm_partition_manifest.json --previous-release $(HANDOFF_PREVIOUS_RELEASE)

handoff-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/fill.gds $(TOP_VIEWS) $(TOP_BUILD)/handoff/tfm_top_supplies.v \
		$(TOP_BUILD)/final_spares.txt \
		$(call handoff_ports_sdc,$(TOP_BUILD)/handoff)
	$(PYTHON) flow/handoff.py --level tfm_top --build $(TOP_BUILD) --out $(HANDOFF_DIR)/tfm_top \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --layout final \
		--gds $(TOP_BUILD)/fill.gds --replaces $(TOP_BUILD)/final.gds --spares $(TOP_BUILD)/final_spares.txt \
		--view-modes $(TOP_TEST_MODES) --port-modes $(HANDOFF_PORT_MODES) \
		--previous $(HANDOFF_PREVIOUS)/tfm_top_manifest.json --previous-release $(HANDOFF_PREVIOUS_RELEASE)

# the committed views read as a chip team reads them, against the layout and its sign-off
READ_VIEWS = $(PYTHON) scripts/read_views.py
read_views_top = --level tfm_top --handoff $(HANDOFF_DIR)/tfm_top --block-views views/tfm_partition \
	--report build/signoff/tfm_top/report.json --pins tests/cases/read_views/tfm_top_pins.sdc \
	--supply-layer TopMetal2 --supply-pins VDD VSS \
	--port-modes $(FLAT_PORT_MODES) --port-corners $(FLAT_PORT_CORNERS) --flat-ports $(CHECKS_BUILD)/flat_ports \
	--exception-ports core_rst_n host_rst_n --flat-handoff
read_views_partition = --level tfm_partition --handoff $(HANDOFF_DIR)/tfm_partition \
	--report build/signoff/tfm_partition/report.json --pins tests/cases/read_views/tfm_partition_pins.sdc

.PHONY: read-views read-views-bad
read-views: handoff flat-ports
	$(READ_VIEWS) $(read_views_partition) --views views/tfm_partition --out build/checks/read_views/tfm_partition
	$(READ_VIEWS) $(read_views_top) --views views/tfm_top --out build/checks/read_views/tfm_top

# the partition's views with every slow table 5% slower must fail, and so must the top's abstract with a supply tap
# set back from its edge or with the supply geometry of release 1.0, and the top's shift views with a scan_in arc
# taken out, with group 2 on another scan clock, or replaced by the func views as release 1.1 had them, each
# damage with the port where it must fail; and the shift constraints at the ports with one output budget that
# reads better and one input budget that reads worse than the hand-off constraints
READ_VIEWS_MODE_DAMAGES = scan_in_removed:scan_in[9] clock_moved:scan_in[14] release_1_1:scan_in[0]
READ_VIEWS_PORT_DAMAGES = better:scan_out[0] worse:scan_in[0]
SUPPLY_REACH = $(PYTHON) scripts/supply_reach.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --layer TopMetal2 \
	--macro tfm_top --pins VDD VSS
read-views-bad: handoff flat-ports
	rm -rf build/checks/read_views_bad
	$(PYTHON) tests/cases/read_views_bad/damage.py views/tfm_partition build/checks/read_views_bad/views tfm_partition
	@if $(READ_VIEWS) $(read_views_partition) --views build/checks/read_views_bad/views \
		--out build/checks/read_views_bad/tfm_partition > build/checks/read_views_bad.log 2>&1; then \
		echo "the view check passed a damaged view"; exit 1; \
	else \
		grep DIFFERS build/checks/read_views_bad.log; echo "the view check failed the damaged view, as it must"; \
	fi
	$(PYTHON) tests/cases/read_views_bad/damage_modes.py views/tfm_top build/checks/read_views_bad/modes
	@for damage in $(READ_VIEWS_MODE_DAMAGES); do \
		log=build/checks/read_views_bad/modes/$${damage%%:*}.log; \
		if $(READ_VIEWS) $(read_views_top) --views build/checks/read_views_bad/modes/$${damage%%:*} \
			--out build/checks/read_views_bad/modes/$${damage%%:*}_out > $$log 2>&1; then \
			echo "the view check passed the $${damage%%:*} views"; exit 1; \
		elif grep -F -- "$${damage#*:}" $$log | grep DIFFERS; then \
			echo "the view check failed the $${damage%%:*} views at $${damage#*:}, as it must"; \
		else \
			echo "the view check failed the $${damage%%:*} views, but not at $${damage#*:}"; tail -5 $$log; exit 1; \
		fi; \
	done
	$(PYTHON) tests/cases/read_views_bad/damage_ports.py $(HANDOFF_DIR)/tfm_top $(TOP_BUILD)/handoff \
		build/checks/read_views_bad/ports
	@for damage in $(READ_VIEWS_PORT_DAMAGES); do \
		folder=build/checks/read_views_bad/ports/$${damage%%:*}; port=$${damage#*:}; \
		$(MAKE) --no-print-directory FLAT_PORTS_DIR=$$folder/flat FLAT_PORTS_SDC_DIR=$$folder/handoff \
			$$folder/flat/shift_slow.txt $$folder/flat/shift_slow_handoff.txt || exit 1; \
		if $(READ_VIEWS) $(read_views_top) --handoff $$folder/handoff --port-modes shift --port-corners slow \
			--flat-ports $$folder/flat --views views/tfm_top --out $$folder/out > $$folder/read_views.log 2>&1; then \
			echo "the view check passed the $${damage%%:*} constraints at the ports"; exit 1; \
		elif grep -F "$$port setup" $$folder/read_views.log | grep "constraints at the ports read"; then \
			echo "the view check failed the $${damage%%:*} constraints at the ports at $$port, as it must"; \
		else \
			echo "the view check failed the $${damage%%:*} constraints at the ports, but not at $$port"; \
			tail -5 $$folder/read_views.log; exit 1; \
		fi; \
	done
	$(PYTHON) tests/cases/read_views_bad/damage_taps.py views/tfm_top/tfm_top.lef build/checks/read_views_bad/taps
	@for damage in setback release-1.0; do \
		if $(SUPPLY_REACH) --lef build/checks/read_views_bad/taps/$$damage.lef > build/checks/read_views_bad/taps/$$damage.log 2>&1; then \
			echo "the supply reach check passed the $$damage abstract"; exit 1; \
		elif grep '^FAIL' build/checks/read_views_bad/taps/$$damage.log; then \
			echo "the supply reach check failed the $$damage abstract, as it must"; \
		else \
			echo "the supply reach check gave no verdict on the $$damage abstract"; exit 1; \
		fi; \
	done

# how the top's views differ from release 1.0's, for the change notice
RELEASE_1_0 = d120707
.PHONY: compare-views
compare-views: handoff-top
	@mkdir -p build/checks
	@$(PYTHON) scripts/compare_views.py --level tfm_top --commit $(RELEASE_1_0) --views views/tfm_top \
		--handoff $(HANDOFF_DIR)/tfm_top > build/checks/compare_views.txt; \
		status=$$?; cat build/checks/compare_views.txt; exit $$status

# the table of the top's test-mode timing at its scan ports that doc/integration.rst includes, from the last
# make read-views; TEST_MODE_TABLE_RUN names that run in the table
.PHONY: test-mode-table
test-mode-table:
	@test -n "$(TEST_MODE_TABLE_RUN)" || { echo "name the run of make read-views with TEST_MODE_TABLE_RUN"; exit 1; }
	$(PYTHON) scripts/test_mode_table.py --ports build/checks/read_views/tfm_top --corners slow fast \
		--run $(TEST_MODE_TABLE_RUN) --out doc/test_mode_timing.inc
