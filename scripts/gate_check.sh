#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/gate_check
mkdir -p "$build"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
runs=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
# the clock muxes are built of kit cells, simulated by the kit's own models
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
bench="tb/rld_event_sender.sv tb/llanidloes_rld_tb.sv tb/gate_check_tb.sv"

compile() {
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$1" --top-module gate_check_tb -o gate_check \
    $cells tb/models/*.v $2 $bench > "$1.log" 2>&1
}

if ! compile "$build/obj" "$rtl"; then
  grep -i error "$build/obj.log" | head -20
  echo "gate_check: FAIL (compile, see $build/obj.log)"
  exit 1
fi

failed=0
for run in $runs; do
  name=${run#+test=}
  "$build/obj/gate_check" $run +period_ns=$period > "$build/$name.log" 2>&1
  if grep -q "BENCH FAIL" "$build/$name.log" || ! grep -q "^BENCH PASS" "$build/$name.log"; then
    echo "$name: $(grep -m1 "BENCH FAIL" "$build/$name.log")"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "gate_check: FAIL"
  exit 1
fi

# the check must also catch a bank clock left running when idle, or it proves nothing
sed 's/\.enable_next(bank_enable\[bank\]),/.enable_next(bank_enable[bank] | (bank == 4)),/' rtl/llanidloes_rld.sv > "$build/stuck_enable.sv"
if cmp -s rtl/llanidloes_rld.sv "$build/stuck_enable.sv"; then
  echo "gate_check: FAIL (no bank gate enable to break in rtl/llanidloes_rld.sv)"
  exit 1
fi
if ! compile "$build/stuck_obj" "$(echo "$rtl" | sed "s#rtl/llanidloes_rld.sv#$build/stuck_enable.sv#")"; then
  echo "gate_check: FAIL (compile of the broken copy, see $build/stuck_obj.log)"
  exit 1
fi
"$build/stuck_obj/gate_check" +test=lowflux +period_ns=$period > "$build/stuck_enable.log" 2>&1
grep -m1 "BENCH FAIL" "$build/stuck_enable.log"
if ! grep -q "BENCH FAIL g_bank_gate\[4\] output still runs with bank 4 idle" "$build/stuck_enable.log"; then
  echo "gate_check: FAIL (bank 4 running while idle went unnoticed)"
  exit 1
fi

echo "gate_check: PASS"
