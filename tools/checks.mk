PNR ?= laypnr
CHECK_THREADS = 4
CHECK_TIMEOUT ?= 1800

# one session of a project check in the router's Tcl: $(call pnr_check,SCRIPT,LOG)
pnr_check = timeout $(CHECK_TIMEOUT) $(PNR) -exit -no_init -threads $(CHECK_THREADS) $1 > $2 2>&1
