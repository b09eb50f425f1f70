#!/usr/bin/env bash
# shift a random pattern through every scan chain of a placed or routed netlist
set -uo pipefail
cd "$(dirname "$0")/.."

stage=${1:-6_final}
chains=${2:-build/dss_slice/scan_chains.txt}
out=build/scan_check
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

[ -f "build/dss_slice/$stage.odb" ] || { echo "SCAN FAIL: no database build/dss_slice/$stage.odb"; exit 1; }
[ -f "$chains" ] || { echo "SCAN FAIL: no chain list $chains"; exit 1; }

# netlist of the database
cat > "$out/write_netlist.tcl" <<TCL
source flow/lib/common.tcl
read_lef \$tech_lef
foreach lef [concat \$cell_lefs \$macro_lefs] { read_lef \$lef }
read_db build/dss_slice/$stage.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[string match TAPCELL* [\$master getName]] || [string match FILL* [\$master getName]] || [string match DECAP* [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $out/$stage.v
TCL
DESIGN=dss_slice NUM_CORES=2 openroad -no_splash -exit "$out/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
  || { tail -5 "$out/netlist.log"; echo "SCAN FAIL: netlist"; exit 1; }


# the kit ships typical RVT models; the other flavours differ only in their names
for flavour in L SL; do
  for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/$(basename "$model" .v)_$flavour.v"
  done
done

python3 - "$out/$stage.v" > "$out/dss_slice_x_instance.vh" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module dss_slice\s*\((.*?)\);", text, re.S).group(1)
ports = [p.strip() for p in header.split(",")]
print("  dss_slice dut (")
lines = []
for port in ports:
    bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
    lines.append(f"    .{port} ({bit.group(1)}[{bit.group(2)}])" if bit else f"    .{port} ({port})")
print(",\n".join(lines))
print("  );")
PY

lengths=$(awk '$1 == "chain" {printf "+length%d=%d ", $2, $3}' "$chains")
[ "$(echo "$lengths" | wc -w)" -eq 8 ] || { echo "SCAN FAIL: $chains does not list 8 chains"; exit 1; }

if ! iverilog -g2012 -I "$out" -o "$out/sim" -s dss_slice_scan_tb \
     "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$out"/*_L.v "$out"/*_SL.v tb/models/*.v "$out/$stage.v" \
     tests/xcheck/dss_slice_scan_tb.v > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/build.log" | tail -10
  echo "SCAN FAIL: build"
  exit 1
fi
vvp -n "$out/sim" $lengths | tee "$out/run.log" | grep -E "^chain|^SCAN"
grep -qx "SCAN PASS" "$out/run.log"
