# rsm_top clamps before timing repair

# Hold the clamps that slice outputs drive
# repair_timing would rewire a clamp's inputs and stop on the held slice net (ODB-0373).
# The clamps stay free up to this step, because placement and repair_design buffer their shared enable.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsm_slice"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || ![$net isDoNotTouch]} continue
    foreach load [$net getITerms] {
      set clamp [$load getInst]
      if {$clamp ne $inst && ![$clamp isDoNotTouch]} {
        $clamp setDoNotTouch 1
        incr held
      }
    }
  }
}
puts "Clamps held for timing repair: $held"
