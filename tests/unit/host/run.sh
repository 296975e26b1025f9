#!/bin/sh
set -u

cd "$(dirname "$0")/../../.." || exit 1
build=${1:-build/rtl_host}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

if ! verilator --binary --timing -j 4 \
    --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
    --top-module host_tb \
    -Mdir "$build/obj" -o host_tb \
    model/psf_model_pkg.sv \
    sim/kit_cells.sv \
    "$rtl/psf_clock_gate.sv" \
    "$rtl/psf_ingress.sv" \
    "$rtl/psf_compactor.sv" \
    tests/unit/host/host_tb.sv \
    > "$build/verilator.log" 2>&1; then
  tail -20 "$build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
while read -r name arguments; do
  log="$build/$name.log"
  # shellcheck disable=SC2086
  timeout 60 "$build/obj/host_tb" $arguments +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q "^TEST PASS" "$log" && ! grep -q "^ERROR\|^TEST FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status)"
    grep "^ERROR\|^TEST FAIL" "$log" | head -5
  fi
done <<LIST
packing_a      +test=packing +verilator+seed+21
packing_b      +test=packing +verilator+seed+22
length_errors  +test=length_errors +verilator+seed+23
config         +test=config +verilator+seed+24
flush          +test=flush +verilator+seed+25
reset          +test=reset +verilator+seed+26
cycles         +test=cycles +verilator+seed+27
throughput     +test=throughput +verilator+seed+28
random_a       +test=random +verilator+seed+31
random_b       +test=random +verilator+seed+32
random_c       +test=random +verilator+seed+33
LIST

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
