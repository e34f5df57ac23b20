# ==============================================================================
#  scan_swap.tcl               Replace every register by its scan twin
# ==============================================================================

# The placer's own scan commands are not used: the register is rebuilt by
# database edits, which also work once a power grid exists.

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
set kept        {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_df} [$master getName]]} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin == "NULL"} {
    lappend kept [$inst getName]
    continue
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

if {[llength $kept]} {
  error "scan_swap: no scan twin for [llength $kept] registers, such as [lindex $kept 0]"
}
puts "scan_swap: $swapped registers replaced by scan registers"
