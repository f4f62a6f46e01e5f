source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db [file join $build_dir 2_floorplan.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, then straps on every layer up to M9. The M7 straps
# cross the partitions, whose supply pins are M6 straps. M8 and M9 carry only
# power, so their pitch follows the bumps. With both 1.6 um wide and M8 at
# half the bump pitch, the drop reached 2.8%, most of it where M8 and M9
# gather the current toward a bump, so M8 runs at a quarter of the bump
# pitch and M9 is 3.2 um wide.
set bump_half [expr {$bump_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch [expr {2 * $strap_pitch}] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_half / 4 - 1.6}] -pitch [expr {$bump_half / 2}] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing [expr {$bump_half - 3.2}] -pitch $bump_pitch -offset [expr {$bump_half / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches above M6 keep pdngen's via arrays within the deck's spacing
# (V6 at 45 nm, V8 for the wide M8 and M9 straps).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# blocks
# Each SRAM gets M5 straps of its own, set from its outline: core straps
# that run over its edge overlap the pin bars too little for a via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rld_channel \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# every cell and block joined
check_supplies

# bump sites
# Bumps sit on the M9 straps every bump pitch along each strap, those of VSS
# half a pitch from those of VDD. Each is given as points along 16 um of its
# strap, the length of the pad, for signoff's power.sources.
set core [$block getCoreArea]
set sources {}
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      set low [expr {double([$shape yMin]) / $dbu}]
      set high [expr {double([$shape yMax]) / $dbu}]
      set y [expr {$low + ($net eq "VDD" ? $bump_half / 2 : $bump_half * 1.5)}]
      while {$y < $high} {
        foreach offset {-8 -4 0 4 8} {
          set along [expr {$y + $offset}]
          if {$along > $low && $along < $high} {
            lappend points [format {["M9", %.3f, %.3f]} $x $along]
          }
        }
        set y [expr {$y + $bump_pitch}]
      }
    }
  }
  if {![llength $points]} {
    error "no bump on $net"
  }
  lappend sources "sources.$net = \[[join $points {, }]\]"
}
set handle [open [file join $report_dir 3_pdn_sources.toml] w]
puts $handle "\[power\]"
puts $handle [join $sources \n]
close $handle

write_db [file join $build_dir 3_pdn.odb]
