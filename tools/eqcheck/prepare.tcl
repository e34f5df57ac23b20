# ==============================================================================
#  prepare.tcl                 Inputs and job file for one eqcheck run
# ==============================================================================

# Working folder, netlist, stages of synthesis, then the libraries
lassign $argv dir netlist stages
set libs [lrange $argv 3 end]

# Scan outputs are driven only once the chains are stitched, so they are taken
# off the netlist copy as they are off the reference.
set file [open $netlist]
set text [read $file]
close $file

# Top and threads from the environment, serow_rue and 8 where none is given
set top serow_rue
if {[info exists env(EQ_TOP)] && $env(EQ_TOP) ne ""} { set top $env(EQ_TOP) }
set threads 8
if {[info exists env(EQ_THREADS)] && $env(EQ_THREADS) ne ""} { set threads $env(EQ_THREADS) }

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
set job [string map [list @LIBS@ "\[[join $names {, }]\]" @THREADS@ $threads @TOP@ $top] [read $file]]
close $file

set file [open $dir/job.yaml w]
puts -nonewline $file $job
close $file
