#!/bin/sh
# bare engine against the reference model's vectors in tests/cases, built outside the checkout
# usage: run_engine.sh [icarus]
set -e
repository=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-${TMPDIR:-/tmp}/ldpc_engine_unit}
mkdir -p "$build"
sources="$repository/rtl/common/ldpc_pkg.sv $repository/rtl/common/clock_gate.sv $repository/rtl/macros/*.sv
         $repository/rtl/engine/*.sv $repository/tests/unit/engine_tb.sv $repository/tests/unit/engine_stalls.sv"

# the run reads its vectors relative to the checkout, as the sign-off bench does
cd "$repository"

# icarus is the four-state run
if [ "$1" = icarus ]; then
  iverilog -g2012 -s engine_stalls -o "$build/engine_tb.vvp" $sources
  vvp -n "$build/engine_tb.vvp"
else
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module engine_stalls -Mdir "$build/obj" \
    $sources > "$build/build.log"
  "$build/obj/Vengine_stalls"
fi
