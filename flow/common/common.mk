ifndef FLOW_COMMON_MK
FLOW_COMMON_MK = 1

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# kit views, from the platform where it has them, as sign-off reads them
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
kit_view = $(firstword $(wildcard $(PLATFORM_DIR)/$1/$2) $(KIT_DIR)/sg13g2_sram/$1/$2)
sram_lef = $(foreach size,$1,$(call kit_view,lef,RM_IHPSG13_1P_$(size)_c2_bm_bist.lef))
sram_lib = $(foreach size,$1,$(call kit_view,lib,RM_IHPSG13_1P_$(size)_c2_bm_bist_$(SRAM_CORNER_$2).lib))
RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl

# cells that neither synthesis nor repair may pick
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
SCAN_CELLS = sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
SYNTH_DONT_USE = $(DONT_USE) $(SCAN_CELLS)

# spare groups of both levels, spread over the rows on a grid that each level's make file sets, so that every
# row site lies within SPARE_REACH um of a group (doc/floorplan.rst, Spare cells). Every input is tied low by a
# tie cell of the group, which drives at most the library's fanout limit
SPARE_PREFIX = spare_
SPARE_CELLS = sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 2 sg13g2_a21oi_1 2 \
	sg13g2_buf_4 2
SPARE_TIE = sg13g2_tielo
SPARE_TIE_FANOUT = 8
SPARE_REACH = 250
SPARE_SHARE_LIMIT = 5.0
spare_settings = SPARE_PREFIX=$(SPARE_PREFIX) SPARE_CELLS="$(SPARE_CELLS)" SPARE_TIE=$(SPARE_TIE) \
	SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) SPARE_REACH=$(SPARE_REACH)

# the partition's TopMetal1 supply straps, which the top continues across the spine and the channels.
# The pitch is a 24th of the spacing between the west and east partitions at the top (1,689.12 um), so
# one pattern of top straps meets the straps of both; the top's power-grid stage checks that it does
SUPPLY_STRAP_WIDTH = 2.2
SUPPLY_STRAP_PITCH = 70.38
SUPPLY_STRAP_OFFSET = 13.6

# synthesis settings of both levels
SYNTH_SDC_tfm_partition = constraints/tfm_partition_func.sdc
SYNTH_MACRO_LIBS_tfm_partition = $(call sram_lib,1024x64 256x32,slow)
SYNTH_SDC_tfm_top ?= constraints/tfm_top_func.sdc
SYNTH_MACRO_LIBS_tfm_top ?= $(call sram_lib,512x32,slow)
SYNTH_BLACKBOXES_tfm_top ?= tfm_partition

# the source files and include folders of a level, from its design file
DESIGNS_DIR ?= designs
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2], [])))' $(DESIGNS_DIR)/$1.json $2)
design_files = $(call design_list,$1,files)
design_includes = $(call design_list,$1,inc)

# write the sums of files $2 and the words $3 into $1, and touch it only when they change
stamp = mkdir -p $(dir $1) && { md5sum $2 && echo '$3'; } > $1.new \
	&& if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi

.PHONY: FORCE synth-partition synth-top
FORCE:

synth-partition: build/tfm_partition/synth.v
synth-top: build/tfm_top/synth.v

endif
