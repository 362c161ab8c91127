#==============================================================================
# tools.mk: tool commands and options of the flow
#==============================================================================

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Maps an ECO's patch onto the spare cells' kinds
ECO_MAPPER   := tools/eco_map.sh

#------------------------------------------------------------------------------
# Place and route, layout scripts
#------------------------------------------------------------------------------
PNR          := laypnr
PNR_ARGS     := -exit
export PNR_PLACE_OPTIONS := tools/place_options.tcl
export PNR_CTS_OPTIONS := tools/cts_options.tcl
VIEWER       := QT_QPA_PLATFORM=offscreen openroad -exit

#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------
SIM          := poppy sim
SIM_ARGS     := --seed 1
SIM_TOP      := --top
SIM_LIBRARY  := -v
SIM_NETLIST  := -nospecify

#------------------------------------------------------------------------------
# Equivalence
#------------------------------------------------------------------------------
EQUIV         := tools/eqcheck.sh
EQUIV_WALL_S  := 3600

# Released netlist against the RTL, with top parameters and a planted fault
EQUIV_SILICON := tools/eqcheck_silicon.sh
