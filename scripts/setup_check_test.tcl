# Test sessions for the top's shift hold ECO stage, run by
# scripts/setup_check_test.sh on the placed top; not a flow stage.
#   STEP=parasitics  writes the placed top and its placement parasitics
#                    (SPEF) into TEST_DIR, the inputs of setup_check.tcl
#   STEP=guard       defines eco_shift_hold.tcl's setup_guard procedure in
#                    a shift session at FF, calls it with GUARD_FILE and
#                    HOLD_OFF_FILE, and prints each pin of SHOW with the
#                    shift setup that its limit leaves
source [file join [file dirname [info script]] .. flow llanidloes_rld settings.tcl]
source [file join [file dirname [info script]] .. flow llanidloes_rld eco_common.tcl]
set test_dir $::env(TEST_DIR)
set placed $::env(PLACED_DB)
suppress_message STA 1521
if {$::env(STEP) eq "parasitics"} {
  read_libraries {slow fast}
  read_db $placed
  read_constraints $func_sdc
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement -spef_file [file join $test_dir placed.spef]
  write_db [file join $test_dir placed.odb]
  exit 0
}
read_libraries fast
read_db [file join $test_dir placed.odb]
set_case_analysis 0 [get_pins -hierarchical */u_icg/SE]
read_spef [file join $test_dir placed_fast.spef]
read_constraints $shift_sdc
source [file join $platform_dir setRC.tcl]
set handle [open [file join $project_root flow llanidloes_rld eco_shift_hold.tcl]]
set text [read $handle]
close $handle
set first [string first "proc setup_guard " $text]
set last [string first "\nsetup_guard \$::env" $text]
if {$first < 0 || $last < $first || ![regexp {\n(set hold_off_room [^\n]*)\n} $text -> room]} {
  error "setup_check_test: no setup_guard procedure or hold_off_room in eco_shift_hold.tcl"
}
eval $room
eval [string range $text $first $last]
setup_guard $::env(GUARD_FILE) $::env(HOLD_OFF_FILE) 5.0
foreach name $::env(SHOW) {
  puts [format "shown %s %.3f" $name [get_property [sta::find_pin $name] slack_max]]
}
