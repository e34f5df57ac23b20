# ==============================================================================
#  eco_map.tcl                 ECO patch cones mapped onto spare cell types
# ==============================================================================

# Mapped netlist, cone module, then the cell types that the spares offer
lassign $argv out cones
set spares [lrange $argv 2 end]

set kit    $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

set_thread_count 4

# ------------------------------------------------------------------------------
#  Library, barred but for the spare types
# ------------------------------------------------------------------------------
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set barred {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $spares} {
        lappend barred [get_name $cell]
    }
}
set_dont_use $barred

# A cone output that is only a register output is passed through as an
# assign, because the layout has no spare to spend on a port buffer.
set_port_buffer -none

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
# Without a clock the cones are built for area, which spends the fewest spares.
read_rtl -top serow_rue_patch $cones
synthesize

write_netlist -flat $out
report_cell_usage -flat
