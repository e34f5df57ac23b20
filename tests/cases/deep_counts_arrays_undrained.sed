# ==============================================================================
#  deep_counts_arrays_undrained.sed  Arrays read back before the last writes
# ==============================================================================

# The arrays are compared in the cycle after the last transfer of the window,
# while the last event of each bank is still on its way to its write.
s/DRAIN_CYCLES    = 16;/DRAIN_CYCLES    = 0;/
