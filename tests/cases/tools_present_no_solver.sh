# ==============================================================================
#  tools_present_no_solver.sh  Search path without the SAT solver's folder
# ==============================================================================
# expect: program yices-sat is missing

solver=$(dirname "$(command -v yices-sat)")
PATH=$(printf '%s\n' "$PATH" | tr ':' '\n' | grep -vx "$solver" | paste -sd: -)
