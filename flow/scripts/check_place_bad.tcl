source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set ::place_loaded 1

# one page macro moved onto its neighbour, one cell's supply pin cut
set block [ord::get_db_block]
set macros [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set moved [$block findInst [lindex $macros 0]]
set target [[$block findInst [lindex $macros 1]] getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [lindex $target 0] [lindex $target 1]
$moved setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}

source [file join [file dirname [info script]] check_place.tcl]
