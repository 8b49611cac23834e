# rsm_top fill cells in the port-buffer band

# Connect the band's fill cells to VDD_RT
# Fill cells are placed after the band's cells were moved to VDD_RT, so the global rule puts
# them on VDD_AON, whose rails they never touch. The ECO stage runs this on the database it writes.
set switched [$routed_block findNet VDD_RT]
set region [$routed_block findRegion PD_RT]
set moved 0
foreach box [$region getBoundaries] {
  foreach inst [$routed_block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMin] < [$box xMin] || [$bbox xMax] > [$box xMax] || [$bbox yMin] < [$box yMin] || [$bbox yMax] > [$box yMax]} {
      continue
    }
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL" && [$iterm getNet] ne $switched} {
      $iterm connect $switched
      incr moved
    }
  }
}
puts "Cells moved to VDD_RT in the band after fill: $moved"
