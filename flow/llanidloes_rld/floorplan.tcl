source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
read_lef $clock_lef
read_lef $sram_lef
read_lef $channel_lef
read_libraries slow
read_verilog [file join $build_dir 1_synth.v]
link_design $design
read_constraints $func_sdc
check_timing_setup [file join $report_dir 2_floorplan_check_setup.rpt]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# rounded up to a multiple of the pitch, which keeps a coordinate on its grid
proc grid_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# hard blocks by query
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_channel(\d+)$} $name -> quadrant]} {
    lappend partitions [list $quadrant $inst]
  } elseif {[regexp {^u_bank(\d+)[./]u_sram(\d)[./]u_macro$} $name -> bank half]} {
    lappend srams [list $bank $half $inst]
  } else {
    error "block $name is neither a partition nor a bank macro"
  }
}
if {[llength $partitions] != 4 || [llength $srams] != 16} {
  error "[llength $partitions] partitions and [llength $srams] bank macros found"
}
set partitions [lsort -integer -index 0 $partitions]
set srams [lsort -integer -index 0 [lsort -integer -index 1 $srams]]

set partition_cell [[lindex $partitions 0 1] getMaster]
set sram_cell [[lindex $srams 0 2] getMaster]
set partition_width [microns [$partition_cell getWidth]]
set partition_height [microns [$partition_cell getHeight]]
set sram_width [microns [$sram_cell getWidth]]
set sram_height [microns [$sram_cell getHeight]]

# cell area by region, with the scan swap counted in
set region_area [dict create bank 0.0 strip 0.0 solver 0.0 ring 0.0]
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [area_of $master]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set growth [expr {[area_of [$db findMaster $twin]] - $area}]
    set area [expr {$area + $growth}]
    set scan_area [expr {$scan_area + $growth}]
  }
  switch -regexp -- [$inst getName] {
    {^u_bank\d+/} { set region bank }
    {^u_(solver|result)/} { set region solver }
    {^u_ring/} { set region ring }
    default { set region strip }
  }
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
}
set top_area [tcl::mathop::+ {*}[dict values $region_area]]

set handle [open $channel_figures]
set channel_cell_area [lindex [regexp -inline -line {^cell_area (\S+)} [read $handle]] 1]
close $handle

# macro band and partition row
# Each bank is a pair of macros, MY on the west and R0 on the east, with
# their pin edges facing the bank channel between them.
set pair_width [expr {2 * $sram_width + $bank_channel}]
set band_width [expr {8 * $pair_width + 6 * $pair_gap + $trunk_gap}]
set partition_row [expr {4 * $partition_width + 3 * $partition_channel}]

# core and die
set used_area [expr {$top_area + 16 * [area_of $sram_cell] + 4 * $channel_cell_area}]
# The outline is fixed from the RTL freeze on (doc/plan.rst, Outlines): the
# die of the first full pass, 439.344 x 220.320 um. The height is a multiple
# of 2.16 um, so that rows (0.27 um) fill it and macros flush with its top
# stay on the M4 tracks (0.048 um).
set core_width 435.024
set core_height 216.000
if {$core_width < $band_width} {
  error [format "the macro band (%.3f um) is wider than the core" $band_width]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# strip
# What is left between partitions and macros takes the sequencer and the
# gate control. Each bank's logic fills its channel and spills into the
# strip and beside the band, so the rows of the whole north zone must hold
# all of it at the placement density.
set strip_height [expr {$core_height - $partition_height - $sram_height}]
set channel_rows [expr {($bank_channel - 2 * $macro_halo) * $sram_height}]
set north_rows [expr {8 * $channel_rows + ($strip_height - 2 * $macro_halo) * $core_width \
  + ($core_width - $band_width - 2 * $macro_halo) * $sram_height}]
set north_area [expr {[dict get $region_area bank] + [dict get $region_area strip]}]
set north_density [expr {$north_area / $north_rows}]
if {$north_density > $place_density} {
  error [format "a strip of %.2f um leaves the north zone at a density of %.2f" $strip_height $north_density]
}

set handle [open [file join $report_dir 2_floorplan_outline.txt] w]
puts $handle [format "top cells          %9.1f um2 (scan swap %+.1f)" $top_area $scan_area]
dict for {region area} $region_area {
  puts $handle [format "  %-16s %9.1f um2" $region $area]
}
puts $handle [format "macros             %9.1f um2 (16 x %.3f x %.3f)" [expr {16 * [area_of $sram_cell]}] $sram_width $sram_height]
puts $handle [format "partition cells    %9.1f um2 (4 x %.1f, outline %.3f x %.3f)" [expr {4 * $channel_cell_area}] $channel_cell_area $partition_width $partition_height]
puts $handle [format "bank channel rows  %9.1f um2 each" $channel_rows]
puts $handle [format "strip              %9.3f um" $strip_height]
puts $handle [format "north zone         %9.1f um2 of rows for %.1f um2, density %.2f" $north_rows $north_area $north_density]
puts $handle [format "macro band         %9.3f um" $band_width]
puts $handle [format "partition row      %9.3f um" $partition_row]
puts $handle [format "core               %9.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $handle [format "die                %9.3f x %.3f um" $die_width $die_height]
puts $handle [format "planned use        %9.1f %%" [expr {100 * $used_area / $core_width / $core_height}]]
close $handle
puts [exec cat [file join $report_dir 2_floorplan_outline.txt]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $trunk_layers

# macros, flush with the core's north edge
# Positions are kept on the 0.048 um track grid, so that place_macro has
# nothing to snap.
set centre [expr {$core_margin + $core_width / 2}]
set sram_y [expr {$core_margin + $core_height - $sram_height}]
set x [grid_up [expr {$centre - $band_width / 2}] 0.048]
set pairs [lsort -integer -unique [lmap item $srams {lindex $item 0}]]
set west_half [lindex $pairs [expr {[llength $pairs] / 2 - 1}]]
foreach pair $pairs {
  foreach item $srams {
    lassign $item bank half inst
    if {$bank != $pair} {
      continue
    }
    if {$half == 0} {
      place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY
    } else {
      place_macro -macro_name [$inst getName] -location [list [grid_up [expr {$x + $sram_width + $bank_channel}] 0.048] $sram_y] -orientation R0
    }
  }
  set gap [expr {$pair == $west_half ? $trunk_gap : $pair_gap}]
  set x [grid_up [expr {$x + $pair_width + $gap}] 0.048]
}

# partitions, abreast on the core's south edge
set x [grid_up [expr {$centre - $partition_row / 2}] 0.048]
foreach item $partitions {
  lassign $item quadrant inst
  place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation R0
  set x [grid_up [expr {$x + $partition_width + $partition_channel}] 0.048]
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] leaves the core"
    }
  }
}

# channels between partitions
# They carry only ring and scan wires, so the placer keeps out of them, and
# legalization may still put a repair buffer there.
for {set quadrant 0} {$quadrant < 3} {incr quadrant} {
  set west [[lindex $partitions $quadrant 1] getBBox]
  set east [[lindex $partitions [expr {$quadrant + 1}] 1] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $blockage setSoft
}

# pins
proc pin_range {side from to pins} {
  set_io_pin_constraint -region $side:[format %.3f $from]-[format %.3f $to] -pin_names $pins
}

foreach item $partitions {
  lassign $item quadrant inst
  set box [$inst getBBox]
  set west [microns [$box xMin]]
  set east [microns [$box xMax]]
  pin_range bottom $west $east [get_ports [list ev_clk$quadrant ev_rst_n$quadrant ev_data${quadrant}\[*\] ev_valid$quadrant ev_credit$quadrant]]
  set scan_pins {}
  for {set bit [expr {4 * $quadrant}]} {$bit < 4 * $quadrant + 4} {incr bit} {
    lappend scan_pins scan_in\[$bit\] scan_out\[$bit\]
  }
  pin_range top $west $east [get_ports $scan_pins]
}

# the top's own chains run in stripes, west to east
set stripe [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_port + $chain}]
  pin_range top [expr {$chain * $stripe}] [expr {($chain + 1) * $stripe}] [get_ports [list scan_in\[$port\] scan_out\[$port\]]]
}

set die_centre [expr {$die_width / 2}]
pin_range top [expr {$die_centre - 0.5}] [expr {$die_centre + 0.5}] [get_ports core_clk]
pin_range top [expr {$die_centre - 20}] [expr {$die_centre + 20}] [get_ports {core_rst_n scan_clk scan_en scan_mode}]
set side_top [expr {$core_margin + $partition_height}]
pin_range right $core_margin $side_top [get_ports {res_valid res_ready res_data[*] res_frame res_line}]
# The ring pins face partition 0's own ring pins, 18 to 28 um above its
# foot, so the ring master's ring_clk side stays a compact group there.
set ring_pin_low [expr {$core_margin + 12}]
set ring_pin_high [expr {$core_margin + 36}]
pin_range left $ring_pin_low $ring_pin_high [get_ports {ring_clk ring_rst_n ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# rows and taps
# Rows are cut a halo away from every block, so no cell stands in the small
# gaps between macro pairs and pins keep room for access.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The shared scan swap takes every sequential master for a flop, so the
# SRAM and the partition are marked otherwise in this database.
$sram_cell setSequential 0
$partition_cell setSequential 0

report_design_area
write_db [file join $build_dir 2_floorplan.odb]
