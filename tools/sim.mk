SIMULATOR ?= poppy
SIM_THREADS = 4
SIM_SEED ?= 1
SIM_TIMEOUT ?= 1200

# one four-state run of a file list: $(call sim_run,FILES,TOP,LOG,OPTIONS)
sim_run = timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $1 --top $2 --seed $(SIM_SEED) --threads $(SIM_THREADS) $4 > $3 2>&1

# the kit's cell models run without their specify blocks
SIM_GATE_OPTIONS = -nospecify

# memory models start at zero, so that an unknown after a scan capture can only come from a flop or a clock
SIM_ZERO_MEMORIES = --x-initial 0

# the testbench built in the form that sign-off builds it: $(call sim_build,FOLDER,TOP,FILES,LOG)
SIM_BUILD_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 4
sim_build = rm -rf $1 && timeout $(SIM_TIMEOUT) $(SIMULATOR) verilate $(SIM_BUILD_OPTIONS) --Mdir $1 \
	--top-module $2 -o bench $3 > $4 2>&1

# one run of that build: $(call sim_bench,FOLDER,LOG,PLUSARGS)
sim_bench = timeout $(SIM_TIMEOUT) $1/bench +verilator+seed+$(SIM_SEED) $3 > $2 2>&1
