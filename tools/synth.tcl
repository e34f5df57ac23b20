# ==============================================================================
#  synth.tcl                   Synthesis of a Serow-RUE level with gatesyn
# ==============================================================================

# Build folder, RTL file list, SDC, then parameter overrides as NAME=VALUE.
# The top, defines, macro and thread count come from synth.mk's environment.
lassign $argv out filelist sdc
set overrides [lrange $argv 3 end]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top     [setting SYNTH_TOP serow_rue]
set defines [setting SYNTH_DEFINES ""]
set macro   [setting SYNTH_MACRO RM_IHPSG13_1P_256x64_c2_bm_bist]

set kit    $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

set_thread_count [setting SYNTH_THREADS 8]

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------
# The macro's library comes last, because the first one sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}.lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/${macro}.lef

# Scan flops are swapped in by the layout flow, delay cells are left to hold
# repair, and the design has no latch or three-state net.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------
set files {}
set list [open $filelist]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list

set options {}
foreach override $overrides { lappend options -parameter $override }
foreach define $defines { lappend options -define $define }
read_rtl -top $top {*}$options {*}$files

# Registers keep their names and polarity, so that the sign-off comparison with
# the RTL pairs them one to one. Constant and equal registers stay for the same reason.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules are kept only to name their cells, and logic is optimized across them.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
file delete -force $out/stages
synthesize -stages $out/stages

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------
write_netlist -flat -paths $out/synth.v

report_results              > $out/synth_results.txt
report_cell_usage -flat     > $out/synth_cells.txt
report_checks -path_count 4 > $out/synth_paths.txt
report_estimate             > $out/synth_estimate.txt

# Cells per module instance, with the indexes of generate loops folded
set units [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set path [expr {[string first / $name] < 0 ? $top : [string range $name 0 [string last / $name]-1]}]
    regsub -all {\[[0-9]+\]} [string map {/ .} $path] {[*]} unit
    dict incr units $unit
    dict set places $unit $path 1
}
set report [open $out/synth_units.txt w]
puts $report [format "%-48s %9s %9s %9s" unit instances cells each]
foreach unit [lsort [dict keys $units]] {
    set count [dict size [dict get $places $unit]]
    set cells [dict get $units $unit]
    puts $report [format "%-48s %9d %9d %9d" $unit $count $cells [expr {$cells / $count}]]
}
close $report
