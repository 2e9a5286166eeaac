# Place-and-route tool and its options

PNR_TOOL ?= laypnr
PNR_THREADS ?= 7

# Options of the router that the stages source once a design is open
PNR_OPTIONS := tools/pnr_options.tcl

# A fixed thread count keeps placement runs repeatable
PNR = PNR_OPTIONS=$(PNR_OPTIONS) $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -no_splash -exit

# Run one stage script with its own log: $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(PNR) -log $(2) $(1)
