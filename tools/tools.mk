# Rysy-PCE tool command lines

# thread count of synthesis, placement and routing: a fixed 8 so that runs
# repeat, fewer where runs share the machine
PCE_THREADS ?= 8

# synthesis: one script for both levels
SYNTH := PCE_THREADS=$(PCE_THREADS) gatesyn tools/synth.tcl

# placement and routing
PNR := laypnr -exit -no_splash -threads $(PCE_THREADS)
PNR_SETTINGS := tools/pnr_settings.tcl

# layout pictures, drawn from a DEF
DRAW := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# equivalence of a placed netlist with its RTL
EQUIV := tools/equiv.sh
