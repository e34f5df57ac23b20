# ==============================================================================
#  eco.mk                      Synthesis of the ECO patch onto spares
# ==============================================================================

# The cones of the patch, built from the spare cell types of the layout alone.
$(ECO_PATCH)/mapped.v: $(ECO_PATCH)/cones.v $(ECO_PATCH)/spare_types.txt tools/eco_map.tcl tools/eco.mk
	gatesyn tools/eco_map.tcl $@ $(ECO_PATCH)/cones.v $$(cat $(ECO_PATCH)/spare_types.txt) \
	    > $(ECO_PATCH)/map.log 2>&1 || { tail -20 $(ECO_PATCH)/map.log; exit 1; }
	@grep -h 'FLOW-040' $(ECO_PATCH)/map.log
