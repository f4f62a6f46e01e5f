#!/bin/bash
# Test of the top's shift hold ECO stage's own scripts, on the placed top
# (make place-top): flow/llanidloes_rld/setup_check.tcl, which times the
# functional setup at SS of a database and lists the endpoints below a
# limit, and the hold-off part of eco_shift_hold.tcl's setup_guard
# procedure. The placed top is timed with its clocks propagated through
# the tree that is not built yet, so its setup is far below 0: an input
# on which the check must fail. Each case prints PASS or FAIL; the script
# fails if any case fails or cannot run.
set -u
cd "$(dirname "$0")/.."
top=build/llanidloes_rld
dir=build/setup_check_test
openroad_run() {
  CHANNEL_LEF=$top/abstract/rld_channel.lef CHANNEL_BUILD=build/rld_channel BUILD_DIR=$dir/reports TEST_DIR=$dir PLACED_DB=$top/4_place.odb \
    openroad -no_init -no_splash -exit -threads "${THREADS:-4}" "$@"
}
failed=0
result() {
  if [ "$2" = 1 ]; then echo "PASS  $1"; else echo "FAIL  $1"; failed=1; fi
}
for input in $top/4_place.odb $top/abstract/rld_channel.lef; do
  if [ ! -f "$input" ]; then echo "FAIL  no $input (make place-top)"; exit 1; fi
done
rm -rf $dir && mkdir -p $dir/reports
if ! STEP=parasitics openroad_run scripts/setup_check_test.tcl > $dir/parasitics.log 2>&1 \
  || [ ! -s $dir/placed_slow.spef ] || [ ! -s $dir/placed_fast.spef ]; then
  tail -n 20 $dir/parasitics.log; echo "FAIL  placement parasitics not written"; exit 1
fi
cp $dir/placed_slow.spef $dir/placed.spef

check() {  # limit, log name
  rm -f $dir/hold_off
  CHECK_DB=$dir/placed.odb HOLD_OFF_FILE=$dir/hold_off SETUP_LIMIT=$1 \
    openroad_run flow/llanidloes_rld/setup_check.tcl > $dir/$2.log 2>&1
  echo $?
}

# 1. limit 0 ps: exit code 4, every endpoint below 0 listed
status=$(check 0 check_zero)
worst=$(sed -n 's/^setup check: .*worst \(-\?[0-9.]*\) ps, limit.*/\1/p' $dir/check_zero.log)
listed=$(grep -c . $dir/hold_off 2>/dev/null || echo 0)
printed=$(grep -c '^setup check: .* at -\?[0-9.]* ps$' $dir/check_zero.log)
ok=0
if [ "$status" = 4 ] && [ -n "$worst" ] && awk "BEGIN{exit !($worst < 0)}" && [ "$listed" -gt 0 ] && [ "$listed" = "$printed" ]; then ok=1; fi
result "limit 0: exit $status, worst ${worst:-none} ps, $listed endpoints listed, $printed printed" $ok

# 2. a limit below the worst setup: exit code 0, nothing listed
if [ -n "$worst" ]; then
  limit=$(awk "BEGIN{printf \"%.1f\", $worst - 1}")
  status=$(check $limit check_below)
  ok=0
  if [ "$status" = 0 ] && [ ! -e $dir/hold_off ] && grep -q '^setup check: no endpoint below the limit$' $dir/check_below.log; then ok=1; fi
  result "limit $limit ps: exit $status" $ok
else
  result "limit below the worst: no worst setup read" 0
fi

# 3. no parasitics: an error (exit code 1), not a pass
mv $dir/placed.spef $dir/placed.spef.away
status=$(check 0 check_no_spef)
mv $dir/placed.spef.away $dir/placed.spef
ok=0
if [ "$status" = 1 ] && grep -q 'setup check: no .*placed.spef' $dir/check_no_spef.log; then ok=1; fi
result "no SPEF: exit $status" $ok

# 4. the guard: a held endpoint gets at most 0.1 ps, a listed one (setup - 5) / ratio
held='u_result/res_valid$_SDFF_PN0_/D'
listed_pin='u_sequencer/pixel_last$_SDFFE_PN0P_/D'
printf 'ratio 2.8100\nendpoint %s 49.500\nendpoint %s 120.000\n' "$held" "$listed_pin" > $dir/guard
printf '%s\n' "$held" > $dir/hold_off_test
STEP=guard GUARD_FILE=$dir/guard HOLD_OFF_FILE=$dir/hold_off_test SHOW="$held $listed_pin" \
  openroad_run scripts/setup_check_test.tcl > $dir/guard.log 2>&1
status=$?
held_setup=$(awk -v pin="$held" '$1 == "shown" && $2 == pin {print $3}' $dir/guard.log)
listed_setup=$(awk -v pin="$listed_pin" '$1 == "shown" && $2 == pin {print $3}' $dir/guard.log)
ok=0
if [ "$status" = 0 ] && [ -n "$held_setup" ] && [ -n "$listed_setup" ] \
  && awk "BEGIN{exit !($held_setup >= -0.01 && $held_setup <= 0.1 && $listed_setup >= 40.82 && $listed_setup <= 40.93)}"; then ok=1; fi
result "guard: held endpoint ${held_setup:-none} ps (0 to 0.1), listed endpoint ${listed_setup:-none} ps ((120 - 5) / 2.81 = 40.93, rounded down by up to 0.1)" $ok

# 5. a held endpoint that the design lacks: an error
printf 'u_result/no_such_register/D\n' > $dir/hold_off_bad
STEP=guard GUARD_FILE=$dir/guard HOLD_OFF_FILE=$dir/hold_off_bad SHOW="" \
  openroad_run scripts/setup_check_test.tcl > $dir/guard_bad.log 2>&1
status=$?
ok=0
if [ "$status" != 0 ] && grep -q 'setup guard: no pin u_result/no_such_register/D' $dir/guard_bad.log; then ok=1; fi
result "guard with an unknown held endpoint: exit $status" $ok

exit $failed
