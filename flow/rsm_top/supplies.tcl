# rsm_top supply connections

# Connect every supply pin
# The slices and everything in the PD_RT band go to VDD_RT, the rest of the top to VDD_AON.
# The first rule that matches a pin wins, so the slices' rule comes first.
proc connect_supplies {} {
  add_global_connection -net VDD_RT -inst_pattern {u_slice[0-3]} -pin_pattern {^VDD$} -power
  add_global_connection -net VDD_AON -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  reconnect_supplies
}

# Apply the rules again to every cell, new ones included
# The rules are kept in the database, so a later step needs only this.
proc reconnect_supplies {} {
  # Lift dont_touch from the port buffers while their supply pins are connected
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }

  global_connect

  # Move the band's cells to VDD_RT
  # A global connection by region leaves them on the first rule's net without a warning, so the band's group is connected here.
  set block [ord::get_db_block]
  set switched [$block findNet VDD_RT]
  set region [$block findRegion PD_RT]
  set moved 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set iterm [$inst findITerm VDD]
      if {$iterm ne "NULL" && [$iterm getNet] ne $switched} {
        $iterm connect $switched
        incr moved
      }
    }
  }
  puts "Cells moved to VDD_RT in the band: $moved"
  foreach inst $held { $inst setDoNotTouch 1 }
  check_supplies
}

# Check every supply pin against its domain
proc check_supplies {} {
  set block [ord::get_db_block]
  set counts [dict create VDD_AON 0 VDD_RT 0 VSS 0]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr faults
        continue
      }
      dict incr counts [$net getName]
    }
    set expected [expr {[[$inst getMaster] getName] eq "rsm_slice" || [$inst getGroup] ne "NULL" ? "VDD_RT" : "VDD_AON"}]
    set power [$inst findITerm VDD]
    if {$power ne "NULL" && [$power getNet] ne "NULL" && [[$power getNet] getName] ne $expected} {
      puts "[$inst getName] is on [[$power getNet] getName], expected $expected"
      incr faults
    }
  }
  puts "Supply pins: [join [lmap {net count} $counts {format {%s %d} $net $count}] {, }]"
  if {$faults} {
    utl::error FLW 921 "$faults supply pins are unconnected or on the wrong rail"
  }
}
