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
  mkdir -p "$out"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
       -Mdir "$out/obj" -o ../sim $sources $models "$bench" > "$out/build.log" 2>&1; then
    echo "FAIL $top (build, see $out/build.log)"
    failed=$((failed + 1))
    continue
  fi
  if "$out/sim" > "$out/run.log" 2>&1 && grep -qx "UNIT PASS" "$out/run.log" && ! grep -q "UNIT FAIL" "$out/run.log"; then
    echo "pass $top"
    passed=$((passed + 1))
  else
    echo "FAIL $top (see $out/run.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
