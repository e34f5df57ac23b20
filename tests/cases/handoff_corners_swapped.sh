# ==============================================================================
#  handoff_corners_swapped.sh  Slow and fast Liberty views exchanged
# ==============================================================================

mv serow_rue_slow.lib swapped.lib
mv serow_rue_fast.lib serow_rue_slow.lib
mv swapped.lib serow_rue_fast.lib
