# ==============================================================================
#  handoff_grid_uncovered.sh   TopMetal1 obstruction short of the east straps
# ==============================================================================

awk '/^  OBS$/                          {obs = 1}
     obs && $1 == "LAYER"               {layer = $2}
     obs && layer == "TopMetal1" && $1 == "RECT" {$4 -= 20}
     {print}' serow_rue.lef > short.lef
mv short.lef serow_rue.lef
