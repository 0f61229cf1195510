#!/usr/bin/env bash
# Four-state reset check of dcmp_engine (default) or dcmp_decoder in Icarus Verilog
set -euo pipefail

top=${1:-dcmp_engine}
case "$top" in
  dcmp_engine | dcmp_decoder) ;;
  *)
    echo "usage: $0 [dcmp_engine | dcmp_decoder]" >&2
    exit 2
    ;;
esac

cd "$(dirname "$0")/../.."

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FOURSTATE FAIL: $tool not found" >&2
    exit 1
  fi
done

# kit clock-gate model
cell_library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_library" ]; then
  echo "FOURSTATE FAIL: $cell_library not found" >&2
  exit 1
fi

# RTL file list from the design description
# RTL_DIR replaces the rtl/ directory, so a modified copy can be checked with the same list.
rtl_dir=${RTL_DIR:-rtl}
mapfile -t sources < <(python3 - "designs/$top.json" "$rtl_dir" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
for name in design["files"]:
    if name.startswith("rtl/"):
        name = sys.argv[2].rstrip("/") + name[3:]
    print(name)
EOF
)
if [ "${#sources[@]}" -eq 0 ]; then
  echo "FOURSTATE FAIL: no RTL files listed in designs/$top.json" >&2
  exit 1
fi

engine=1
if [ "$top" = dcmp_decoder ]; then
  engine=0
fi

work=build/fourstate/$top
mkdir -p "$work"

# compile
# The kit file also holds cells that Icarus reports as unsupported (ifnone on edge paths). Only the
# clock gate is taken from it, so those lines are left out of the console output.
if ! iverilog -g2012 -o "$work/sim.vvp" -s dcmp_fourstate_tb -P "dcmp_fourstate_tb.ENGINE=$engine" \
    "${sources[@]}" tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv \
    tests/fourstate/dcmp_fourstate_tb.sv -l "$cell_library" > "$work/compile.log" 2>&1; then
  grep -v "^$cell_library:" "$work/compile.log" | grep -E "error|sorry" | awk '!seen[$0]++' >&2 || true
  echo "FOURSTATE FAIL: $top does not compile in Icarus (log in $work/compile.log)" >&2
  exit 1
fi

# simulate
status=0
timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?

# RTL assertions
# Messages before the first window come from the first edges, at which the partition reset registers are
# still unknown, so only those after it count.
early=$(awk '/^checking /{exit} /^ERROR:/{n++} END{print n+0}' "$work/sim.log")
late=$(awk '/^checking /{on=1} on && /^ERROR:/{n++} END{print n+0}' "$work/sim.log")
echo "RTL assertion messages: $early before the first window, $late after it"
awk '/^checking /{on=1} on && /^ERROR:/' "$work/sim.log" | head -20

grep -E "^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$|^FOURSTATE " "$work/sim.log" || true

if [ "$status" -ne 0 ]; then
  echo "FOURSTATE FAIL: vvp exited with status $status (log in $work/sim.log)" >&2
  exit 1
fi
if ! grep -q "^FOURSTATE [A-Z]*$" "$work/sim.log"; then
  echo "FOURSTATE FAIL: simulation did not reach its end (log in $work/sim.log)" >&2
  exit 1
fi
if [ "$late" -ne 0 ]; then
  echo "FOURSTATE FAIL: RTL assertion after reset (log in $work/sim.log)" >&2
  exit 1
fi
grep -q "^FOURSTATE PASS$" "$work/sim.log"
