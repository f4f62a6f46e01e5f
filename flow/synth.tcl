yosys -import
source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# partitions read for their ports only
set black_boxes {}
if {$design eq "llanidloes_rld"} {
  set black_boxes rld_channel
}

# cell views
foreach lib [liberty_files slow] {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $sram_lib

# rtl
set stop_args {}
set slang_args {}
if {[llength $black_boxes]} {
  set stop_args [list --stop {*}$black_boxes]
  foreach module $black_boxes {
    lappend slang_args --blackboxed-module $module
  }
}
set rtl_files [exec python3 [file join $project_root flow rtl_files.py] --rtl $rtl_dir $design {*}$stop_args]

# A black box is read as its port list alone, since slang elaborates a
# blackboxed module's body and would want every unit below it.
set rtl_files [lmap file $rtl_files {
  set module [file rootname [file tail $file]]
  if {$module ni $black_boxes} {
    set file
  } else {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "module\\s+$module\\M\[^;\]*;" $text header]} {
      error "no port list for $module in $file"
    }
    # the hardened block takes no parameter, so none may reach the netlist
    regsub {#\s*\([^()]*\)} $header {} header
    set file [file join $build_dir $module.ports.sv]
    set handle [open $file w]
    puts $handle "$header\nendmodule"
    close $handle
    set file
  }
}]
set list_file [open [file join $build_dir 1_synth.files] w]
puts $list_file [join $rtl_files \n]
close $list_file
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# kept hierarchy
# The wrappers stay whole so that their instance names and their flops
# survive for the SDC and the scan script. Each unit under the top stays a
# module of its own, which gives the per-unit cell table.
set wrappers {rld_clock_gate rld_clock_mux rld_sync rld_reset_sync rld_sram_256x128}
setattr -mod -set keep_hierarchy 1 $design/c:* %M
setattr -mod -set keep_hierarchy 1 {*}[lmap wrapper $wrappers {string cat $wrapper {$*}}]

# coarse
synth -top $design -flatten -booth -noabc
yosys rename -wire
opt -purge

# flops
# Only the first flavour's sequential view is offered, which puts every
# flop on the same Vt and on a cell with a scan twin.
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt

# logic, mapped for delay at the slow corner
setundef -zero
set constraint_file [file join $build_dir abc.constr]
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $buffer_cell"
puts $constraint "set_load 3.898"
close $constraint
set liberty_args {}
foreach lib [liberty_files slow] {
  lappend liberty_args -liberty $lib
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D 941
opt_clean -purge

# netlist
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
splitnets
insbuf -buf $buffer_cell A Y
opt_clean -purge
tee -o [file join $report_dir synth_check.txt] check -assert -mapped
tee -o [file join $report_dir synth_stat.txt] stat -top $design {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir 1_synth.v]
