#!/usr/bin/env bash
# four-state check of a netlist: no control output is unknown after reset
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/dss_slice/1_synth.v}
shift || true
out=build/xcheck
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

[ -f "$netlist" ] || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }
# instance with one connection a netlist port
python3 - "$netlist" > "$out/dss_slice_x_instance.vh" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module dss_slice\s*\((.*?)\);", text, re.S).group(1)
ports = [p.strip() for p in header.split(",")]
print("  dss_slice dut (")
lines = []
for port in ports:
    bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
    if bit:
        lines.append(f"    .{port} ({bit.group(1)}[{bit.group(2)}])")
    else:
        lines.append(f"    .{port} ({port})")
print(",\n".join(lines))
print("  );")
PY
if ! iverilog -g2012 -I "$out" -o "$out/sim" -s dss_slice_x_tb \
     "$cells"/asap7sc7p5t_*_RVT_TT_*.v tb/models/*.v "$netlist" tests/xcheck/dss_slice_x_tb.v > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "XCHECK FAIL: build"
  exit 1
fi

# one run a power-up order, each judged on its own
failed=""
for order in together core_first rx_first core_alone stopped; do
  vvp -n "$out/sim" +order=$order "$@" > "$out/$order.log" 2>&1
  grep -E "^order |^  |^XCHECK" "$out/$order.log"
  grep -qx "XCHECK PASS order $order" "$out/$order.log" || failed="$failed $order"
done

if [ -n "$failed" ]; then
  echo "XCHECK FAIL:$failed"
  exit 1
fi
echo "XCHECK PASS"
