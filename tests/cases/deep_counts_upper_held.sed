# ==============================================================================
#  deep_counts_upper_held.sed  Workload counts built up to 255 only
# ==============================================================================

# Word A then counts from 255 to 305 in the window and word B to 50, so no
# count reaches bit 9.
s/BUILT_COUNT     = MAX_COUNT;/BUILT_COUNT     = 255;/
