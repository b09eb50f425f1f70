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
  mkdir -p "$out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
       -Mdir "$out/obj" -o ../sim $rtl $models "$bench" > "$out/build.log" 2>&1; then
    echo "FAIL $top (build, see $out/build.log)"
    failed=$((failed + 1))
    continue
  fi
  if "$out/sim" > "$out/run.log" 2>&1 && [ "$(tail -n 1 "$out/run.log")" = "UNIT PASS" ]; then
    echo "pass $top"
    passed=$((passed + 1))
  else
    echo "FAIL $top (see $out/run.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
