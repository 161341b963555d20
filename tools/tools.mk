# SYNTHESIS
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT) -threads $(THREADS) -effort $(SYNTH_EFFORT)

# LAYOUT
PNR       = laypnr
PNR_HOOKS = tools/pnr_hooks.tcl
PNR_RUN   = $(PNR) -threads $(THREADS) -no_splash -exit

# SIMULATION
SIM     = poppy
SIM_RUN = $(SIM) sim
# Verilator's options, as sign-off builds the bench. An elaboration $fatal (a lane count that is
# not built) still stops the build.
SIM_BUILD = $(SIM) verilate --binary --timing -j 2 -Wno-fatal -Werror-USERFATAL --timescale 1ns/1ps
# the level's RTL macros (RTL_DEFINES, NAME=VALUE words), for the bench build
SIM_DEFINES = $(addprefix -D,$(RTL_DEFINES))

