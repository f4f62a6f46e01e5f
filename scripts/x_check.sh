#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/x_check
mkdir -p "$build"
rtl="rtl/rld_pkg.sv $(ls rtl/*.sv | grep -v '/rld_pkg.sv$')"
# the clock muxes are built of kit cells, simulated by the kit's own models
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

if ! iverilog -g2012 -o "$build/x_check.vvp" -s x_check_tb $rtl $cells tb/models/*.v tb/x_check_tb.sv > "$build/compile.log" 2>&1; then
  grep -i error "$build/compile.log" | head -20
  echo "x_check: FAIL (compile, see $build/compile.log)"
  exit 1
fi

vvp -n "$build/x_check.vvp" > "$build/clean.log" 2>&1
grep "^X CHECK" "$build/clean.log" | tail -1
if ! grep -q "^X CHECK PASS" "$build/clean.log"; then
  echo "x_check: FAIL"
  exit 1
fi

# the check must also catch a core reset pin left unknown, or it proves nothing
vvp -n "$build/x_check.vvp" +x_on=core_rst_n > "$build/unknown_reset.log" 2>&1
grep "^X CHECK" "$build/unknown_reset.log" | tail -1
if ! grep -q "^X CHECK FAIL res_valid" "$build/unknown_reset.log"; then
  echo "x_check: FAIL (an unknown core_rst_n went unnoticed)"
  exit 1
fi

echo "x_check: PASS"
