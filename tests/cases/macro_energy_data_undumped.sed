# ==============================================================================
#  macro_energy_data_undumped.sed  Peak dump without the SRAM data inputs
# ==============================================================================

# Only the macro ports go, so the clocks and enables are still counted.
/^\$var .* A_DIN[ []/d
