source [file join [file dirname [info script]] .. $::env(LEVEL) settings.tcl]
set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)
read_db [file join $build_dir 6_final.odb]
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $design.lef]

# physical-only cells
# Fill, decap and tap cells have supply pins alone, and are found by that
# rather than by name, so that any such master of the kit is caught.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set supplies_only 1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set supplies_only 0
      break
    }
  }
  if {$supplies_only} {
    dict incr physical [$master getName]
  }
}
if {![dict size $physical]} {
  error "no fill or tap cell in [file join $build_dir 6_final.odb]"
}
dict for {name count} $physical {
  puts "physical-only: $name $count"
}

write_verilog [file join $handoff_dir $design.physical.v]
write_verilog -remove_cells [dict keys $physical] [file join $handoff_dir $design.v]
