SYNTH = gatesyn
PNR = laypnr
EQUIVALENCE = eqcheck
SIMULATOR = poppy

# router commands of its own, sourced by the layout stages
export ROUTED_REPAIR_HOOK = tools/hooks/routed_repair.tcl

SYNTH_THREADS = 8
PNR_THREADS = 4

# warnings that mean a constraint named nothing or did nothing
SYNTH_SDC_FAULTS = Warning: \[SDC-
PNR_SDC_FAULTS = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# synthesis of one level, with its settings in SYNTH_*_<level>
build/%/synth.v: build/%/synth.sum
	@echo "synthesis $*"
	@SYNTH_TOP=$* \
	SYNTH_OUT_DIR=build/$* \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(call design_files,$*)" \
	SYNTH_INCLUDES="$(call design_includes,$*)" \
	SYNTH_SDC=$(SYNTH_SDC_$*) \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SYNTH_LIBS="$(CELL_LIB_slow) $(SYNTH_MACRO_LIBS_$*)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) tools/synth.tcl > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log; exit 1; }
	@! grep -E '$(SYNTH_SDC_FAULTS)' build/$*/synth.log
	@cat build/$*/synth_counts.txt

.PRECIOUS: build/%/synth.v build/%/synth.sum
build/%/synth.sum: FORCE
	@$(call stamp,$@,$(DESIGNS_DIR)/$*.json $(call design_files,$*) $(wildcard constraints/$*_*.sdc) tools/synth.tcl \
		$(SYNTH_MACRO_LIBS_$*),$(SYNTH_BLACKBOXES_$*) $(SYNTH_DONT_USE))

# one layout stage: $(call pnr_stage,SCRIPT,LOG), with its inputs in the environment
pnr_stage = $(PNR) -exit -no_init -threads $(PNR_THREADS) -log $2 $1 > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error|Warning' $2 | tail -20; exit 1; }; \
	! grep -E '$(PNR_SDC_FAULTS)' $2

# the placed partition against its rtl, with scan held off and the chain outputs taken off both.
# the checker refuses a linked path and inputs in its own folder, so it runs in the real folder.
PARTITION_EQUIVALENCE = build/tfm_partition/eqcheck
equivalence-partition: build/tfm_partition/placed.def
	rm -rf $(PARTITION_EQUIVALENCE)
	mkdir -p $(PARTITION_EQUIVALENCE)/in
	$(SYNTH) ref --top tfm_partition $(addprefix --lib ,$(CELL_LIB_slow) $(SYNTH_MACRO_LIBS_tfm_partition)) \
		--remove-port scan_out -o $(PARTITION_EQUIVALENCE)/in/ref.v $(call design_files,tfm_partition) \
		> $(PARTITION_EQUIVALENCE)/ref.log 2>&1
	python3 tools/eqcheck/drop_ports.py build/tfm_partition/placed.v scan_out > $(PARTITION_EQUIVALENCE)/in/net.v
	cp -r build/tfm_partition/stages $(PARTITION_EQUIVALENCE)/in/stages
	libs=$$(printf "'%s', " $(CELL_LIB_slow) $(SYNTH_MACRO_LIBS_tfm_partition)); \
		sed "s|@LIBERTY@|$${libs%, }|" tools/eqcheck/partition.yaml > $(PARTITION_EQUIVALENCE)/job.yaml
	cd $$(realpath $(PARTITION_EQUIVALENCE)) && $(EQUIVALENCE) --config job.yaml

.PHONY: equivalence-partition
