# the top level runs this script with its own settings
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source [file join [file dirname [info script]] settings.tcl]
}
set_thread_count $thread_count

read_db [file join $build_dir 3_pdn.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# every plain flop becomes its scan twin, with SE on scan_en and SI left
# open until the chains are stitched by location
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  # swapMaster needs equal pin lists, so the flop is built anew under its name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept"
foreach name $kept {
  puts "  kept $name"
}

# Only the reset synchronizers' asynchronous stages may stay off the chains.
foreach name $kept {
  if {![regexp {^(\S+/)?u_\w*reset_sync/stage[12]_q} $name]} {
    error "$name has no scan twin"
  }
}

check_supplies 0
write_db [file join $build_dir 4_1_scan_swap.odb]
