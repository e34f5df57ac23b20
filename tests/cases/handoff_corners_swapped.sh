# ==============================================================================
#  handoff_corners_swapped.sh  Slow and fast Liberty views exchanged
# ==============================================================================

# DESIGN names the level whose views are spoiled.
: "${DESIGN:?}"

mv "${DESIGN}_slow.lib" swapped.lib
mv "${DESIGN}_fast.lib" "${DESIGN}_slow.lib"
mv swapped.lib "${DESIGN}_fast.lib"
