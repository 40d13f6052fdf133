FILL_TIMING_BUILD ?= build/checks/fill_timing
FILL_TIMING_MODES = func shift capture
FILL_TIMING_CORNERS = slow fast
FILL_TIMING_STATES = unfilled filled
FILL_TIMING_LEVELS = partition top
# two sessions of four threads at a time, eight threads in all
FILL_TIMING_JOBS = 2
FILL_TIMING_THREADS = 4

FILL_LIST_tfm_partition ?= $(PARTITION_BUILD)/fill_shapes.txt
FILL_LIST_tfm_top ?= $(TOP_BUILD)/fill_shapes.txt

# the unfilled state is each level's own routed SPEF; the filled one is extracted as in the level's final stage,
# with the fill as a grounded special net. Grounded fill bounds the load of the floating fill from above; it is no
# extraction of the floating fill itself
fill_libs_tfm_partition = $(call corner_libs,slow) $(call corner_libs,fast)
fill_libs_tfm_top = $(call top_timing_libs,slow) $(call top_timing_libs,fast)
fill_rules_tfm_partition = $(RC_RULES)
fill_rules_tfm_top = $(TOP_RC_RULES)
fill_scales_tfm_partition = $(PARTITION_SPEF_SCALES)
fill_scales_tfm_top = $(TOP_SPEF_SCALES)
fill_spef = $(if $(filter unfilled,$2),$(call routed_spef_$1,$3),$(FILL_TIMING_BUILD)/parasitics/$1_$2_$3.spef)
fill_parasitics = $(if $(filter unfilled,$2),$(foreach corner,slow typ fast,$(call routed_spef_$1,$(corner))),\
	$(FILL_TIMING_BUILD)/parasitics/$1_$2.log)

# timing of one level alone
fill_timing_libs_partition = $(call check_libs,$1)
fill_timing_libs_top = $(call check_libs,$1) $(call top_partition_timing_lib,$1)

# $(call fill_extraction,LEVEL)
define fill_extraction
$(FILL_TIMING_BUILD)/parasitics/$1_filled.log:
	@mkdir -p $$(dir $$@)
	@CHECK_LIBS="$$(fill_libs_$1)" CHECK_DATABASE=$$(CHECK_DATABASE_$1) CHECK_FILL=$$(FILL_LIST_$1) \
	CHECK_RC_RULES=$$(fill_rules_$1) CHECK_SPEF_SCALES="$$(fill_scales_$1)" \
	CHECK_SPEF_STEM=$(FILL_TIMING_BUILD)/parasitics/$1_filled \
	$$(call pnr_check,scripts/fill_parasitics.tcl,$$@) || { tail -3 $$@; exit 1; }
	@grep '^fill:' $$@ | sed 's/^/$1 filled /'
endef

# $(call fill_level_session,LEVEL,STATE,MODE,CORNER)
define fill_level_session
$(FILL_TIMING_BUILD)/level/$1_$2_$3_$4.log: $(call fill_parasitics,tfm_$1,$2)
	@mkdir -p $$(dir $$@)
	@CHECK_LIBS="$$(call fill_timing_libs_$1,$4)" CHECK_NETLIST=$$(CHECK_NETLIST_tfm_$1) CHECK_DESIGN=tfm_$1 \
	CHECK_SPEF=$$(call fill_spef,tfm_$1,$2,$4) CHECK_SDC=constraints/tfm_$1_$3.sdc CHECK_MODE=$3 CHECK_CORNER=$4 \
	DAMAGE=$$(DAMAGE) $$(call pnr_check,scripts/level_timing.tcl,$$@); \
	status=$$$$?; { grep -E '^($3 $4 setup|FAIL)' $$@ || tail -3 $$@; } | sed 's/^/$1 $2: /'; exit $$$$status
endef

# the flat chip through flat-timing, one mode at a time: $(call fill_flat_session,STATE,MODE)
define fill_flat_session
$(FILL_TIMING_BUILD)/flat_$1/$2.log: $(call fill_parasitics,tfm_partition,$1) $(call fill_parasitics,tfm_top,$1)
	@mkdir -p $$(dir $$@)
	@+$$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_MODES=$2 \
		FLAT_CORNERS="$(FILL_TIMING_CORNERS)" CHECKS_BUILD=$(FILL_TIMING_BUILD)/flat_$1 \
		$(foreach corner,$(FILL_TIMING_CORNERS),CHECK_SPEF_tfm_top_$(corner)=$(call fill_spef,tfm_top,$1,$(corner)) \
		CHECK_SPEF_tfm_partition_$(corner)=$(call fill_spef,tfm_partition,$1,$(corner))) > $$@ 2>&1; \
	status=$$$$?; { grep -E '^($2 |FAIL)' $$@ || tail -3 $$@; } | sed 's/^/chip $1: /'; exit $$$$status
endef

$(foreach level,tfm_partition tfm_top,$(eval $(call fill_extraction,$(level))))
$(foreach level,$(FILL_TIMING_LEVELS),$(foreach state,$(FILL_TIMING_STATES),$(foreach mode,$(FILL_TIMING_MODES),\
	$(foreach corner,$(FILL_TIMING_CORNERS),$(eval $(call fill_level_session,$(level),$(state),$(mode),$(corner)))))))
$(foreach state,$(FILL_TIMING_STATES),$(foreach mode,$(FILL_TIMING_MODES),\
	$(eval $(call fill_flat_session,$(state),$(mode)))))

fill_timing_sessions = \
	$(foreach level,$(FILL_TIMING_LEVELS),$(foreach state,$(FILL_TIMING_STATES),$(foreach mode,$(FILL_TIMING_MODES),\
		$(foreach corner,$(FILL_TIMING_CORNERS),$(FILL_TIMING_BUILD)/level/$(level)_$(state)_$(mode)_$(corner).log)))) \
	$(foreach state,$(FILL_TIMING_STATES),$(foreach mode,$(FILL_TIMING_MODES),$(FILL_TIMING_BUILD)/flat_$(state)/$(mode).log))

.PHONY: fill-timing fill-timing-bad

fill_timing_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
fill-timing: $(FILL_LIST_tfm_partition) $(FILL_LIST_tfm_top) $(PARTITION_BUILD)/final.def $(TOP_BUILD)/final.def \
		$(CHECK_NETLISTS) $(call fill_parasitics,tfm_partition,unfilled) $(call fill_parasitics,tfm_top,unfilled)
	@rm -rf $(addprefix $(FILL_TIMING_BUILD)/,parasitics level $(foreach state,$(FILL_TIMING_STATES),flat_$(state)) summary.txt)
	@mkdir -p $(FILL_TIMING_BUILD)
	@+status=0; start=$$(date +%s); \
	$(fill_timing_make) -k -j $(FILL_TIMING_JOBS) CHECK_THREADS=$(FILL_TIMING_THREADS) $(fill_timing_sessions) || status=1; \
	echo "fill timing sessions: $$(($$(date +%s) - start)) s"; \
	$(PYTHON) scripts/fill_timing_table.py --folder $(FILL_TIMING_BUILD) --modes $(FILL_TIMING_MODES) \
		--corners $(FILL_TIMING_CORNERS) --out $(FILL_TIMING_BUILD)/summary.txt \
		$(foreach level,tfm_partition tfm_top,$(foreach state,$(FILL_TIMING_STATES),\
			--spef $(level) $(state) $(call fill_spef,$(level),$(state),typ))) || status=1; \
	exit $$status

# a fill list with one malformed line and a database that holds its fill already must stop the extraction, and a
# damaged timing case must fail on its negative slack
FILL_TIMING_BAD = $(FILL_TIMING_BUILD)/bad
fill-timing-bad: $(PARTITION_BUILD)/fill.def
	@mkdir -p $(FILL_TIMING_BAD)
	@sed -f tests/cases/fill_timing_bad/damage.sed $(FILL_LIST_tfm_partition) > $(FILL_TIMING_BAD)/fill_shapes.txt
	@! cmp -s $(FILL_LIST_tfm_partition) $(FILL_TIMING_BAD)/fill_shapes.txt
	@$(call expect_failure,fill-timing FILL_TIMING_MODES=func FILL_TIMING_CORNERS=slow \
		FILL_TIMING_BUILD=$(FILL_TIMING_BAD)/list FILL_LIST_tfm_partition=$(FILL_TIMING_BAD)/fill_shapes.txt,$(FILL_TIMING_BAD)/list.log,not a fill box)
	@$(call expect_failure,fill-timing FILL_TIMING_MODES=func FILL_TIMING_CORNERS=slow \
		FILL_TIMING_BUILD=$(FILL_TIMING_BAD)/database CHECK_DATABASE_tfm_partition=$(PARTITION_BUILD)/fill.odb,$(FILL_TIMING_BAD)/database.log,holds fill of its own)
	@$(call expect_failure,fill-timing FILL_TIMING_MODES=func FILL_TIMING_CORNERS=slow \
		FILL_TIMING_BUILD=$(FILL_TIMING_BAD)/timing DAMAGE=tests/cases/fill_timing_bad/damage.tcl,$(FILL_TIMING_BAD)/timing.log,FAIL fill timing: negative slack)

