#==============================================================================
# silicon_equiv.mk: release 1.5 RTL against ECO 1's final netlist
#==============================================================================

#------------------------------------------------------------------------------
# Functional equivalence with the silicon
#------------------------------------------------------------------------------
# The RTL gets ECO 1's ID value through the top parameter for the proof.
# The second run keeps release 1.5's value and must report a difference in
# bit 0 or 8 of the APB read data, where 0x4E421500 and 0x4E421401 differ.
# No answer, or a difference at any other output, fails the target.
SILICON_NETLIST ?= build/releases/1.4.1/build/eco1/final.v
SILICON_EQUIV   ?= build/equiv_silicon
SILICON_ID      := 32'h4E421401
SILICON_ID_BITS := apb_prdata[0] apb_prdata[8]

.PHONY: equiv-silicon

equiv-silicon: $(SILICON_NETLIST)
	@mkdir -p $(SILICON_EQUIV)
	@sha256sum $(SILICON_NETLIST) | tee $(SILICON_EQUIV)/netlist.sha256
	@EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SILICON) $(DESIGN) $(SILICON_EQUIV)/proof $(SILICON_NETLIST) \
	    "ID_VALUE=$(SILICON_ID)" - $(RTL_FILES)
	@echo "equiv-silicon: the RTL with ID_VALUE=$(SILICON_ID) equals $(SILICON_NETLIST) in functional mode"
	@EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SILICON) $(DESIGN) $(SILICON_EQUIV)/fault $(SILICON_NETLIST) \
	    - "$(SILICON_ID_BITS)" $(RTL_FILES)
	@echo "equiv-silicon: with its own ID value the RTL differs from the netlist in the APB read data"
