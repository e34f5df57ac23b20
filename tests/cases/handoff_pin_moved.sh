# ==============================================================================
#  handoff_pin_moved.sh        Event valid one Metal3 track off in the LEF
# ==============================================================================

# DESIGN names the level whose views are spoiled.
: "${DESIGN:?}"

awk '/^  PIN ev_valid$/  {pin = 1}
     pin && $1 == "RECT" {$3 += 0.42; $5 += 0.42}
     /^  END ev_valid$/  {pin = 0}
     {print}' "${DESIGN}.lef" > moved.lef
mv moved.lef "${DESIGN}.lef"
