# ==============================================================================
#  prepare.tcl                 Inputs and job file for one eqcheck run
# ==============================================================================

# Working folder, top, netlist, stages of synthesis, then the libraries
lassign $argv dir top netlist stages
set libs [lrange $argv 4 end]

# Scan outputs are driven only once the chains are stitched, so they are taken
# off the netlist copy as they are off the reference.
set file [open $netlist]
set text [read $file]
close $file

if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*;" $text header]} {
    error "$netlist: no module $top"
}
set head [string range $text {*}$header]
regsub {,\s*scan_out\s*\)} $head ")" head
regsub {\(\s*scan_out\s*,} $head "(" head
regsub {,\s*scan_out\s*,} $head "," head
set text [string replace $text {*}$header $head]
if {![regsub -line {^(\s*)output(\s+\[[^]]*\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text]} {
    error "$netlist: no output scan_out"
}

set file [open $dir/in/net.v w]
puts -nonewline $file $text
close $file

file copy -force $stages $dir/in/stages

set names {}
foreach lib $libs {
    file copy -force $lib $dir/in/
    lappend names "'in/[file tail $lib]'"
}

set template [file join [file dirname [info script]] job.yaml.in]
set file [open $template]
set threads [expr {[info exists ::env(EQ_THREADS)] ? $::env(EQ_THREADS) : 8}]
set job [string map [list @LIBS@ "\[[join $names {, }]\]" @TOP@ $top @THREADS@ $threads] [read $file]]
close $file

set file [open $dir/job.yaml w]
puts -nonewline $file $job
close $file
