#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

rtl="rtl/dss_pkg.sv $(ls rtl/lib/*.sv rtl/mem/*.sv | sort) $(ls rtl/*.sv | grep -v dss_pkg.sv | sort)"
models=$(ls tb/models/*.v | sort)
passed=0
failed=0

for bench in tests/unit/*_tb.sv; do
  top=$(basename "$bench" .sv)
  out=build/unit/$top
  sources=$rtl
  # the crossing test replaces the synchronizer by a stand-in that models a late capture
  if [ "$top" = lane_cdc_tb ]; then
    sources="$(echo "$rtl" | tr ' ' '\n' | grep -v '/sync_2ff.sv$' | tr '\n' ' ') tests/unit/models/sync_2ff.sv"
  fi
  # the power-up test starts every flip-flop from random values, a new draw for each seed
  flags=""
  seeds="0"
  if [ "$top" = dss_slice_power_up_tb ]; then
    flags="--x-initial unique"
    seeds=$(seq 1 32)
  fi
  mkdir -p "$out"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $flags --top-module "$top" \
       -Mdir "$out/obj" -o ../sim $sources $models "$bench" > "$out/build.log" 2>&1; then
    echo "FAIL $top (build, see $out/build.log)"
    failed=$((failed + 1))
    continue
  fi
  for seed in $seeds; do
    log="$out/run.log"
    arguments=""
    if [ "$seed" != 0 ]; then
      log="$out/run_$seed.log"
      arguments="+verilator+seed+$seed +verilator+rand+reset+2"
    fi
    if "$out/sim" $arguments > "$log" 2>&1 && grep -qx "UNIT PASS" "$log" && ! grep -q "UNIT FAIL" "$log"; then
      echo "pass $top${arguments:+ $arguments}"
      passed=$((passed + 1))
    else
      echo "FAIL $top${arguments:+ $arguments} (see $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
