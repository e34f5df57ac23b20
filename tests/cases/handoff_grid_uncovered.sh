# ==============================================================================
#  handoff_grid_uncovered.sh   TopMetal1 obstruction short of the east straps
# ==============================================================================

# DESIGN names the level whose views are spoiled.
: "${DESIGN:?}"

awk '/^  OBS$/                          {obs = 1}
     obs && $1 == "LAYER"               {layer = $2}
     obs && layer == "TopMetal1" && $1 == "RECT" {$4 -= 20}
     {print}' "${DESIGN}.lef" > short.lef
mv short.lef "${DESIGN}.lef"
