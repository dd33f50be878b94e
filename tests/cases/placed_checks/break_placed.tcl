# Copy of a placed database with one macro pushed out of the core and one supply pin cut
# Run in the layout tool as: BREAK_IN=IN.odb BREAK_OUT=OUT.odb

read_db $env(BREAK_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - 1000}] [lindex [$inst getLocation] 1]
    break
  }
}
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
write_db $env(BREAK_OUT)
