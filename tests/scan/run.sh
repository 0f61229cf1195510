#!/usr/bin/env bash
# Scan shift simulation through every chain of one level's netlist
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

verdict() {
  echo "SCAN $1"
  [ "$1" = PASS ]
  exit $?
}

miss() {
  echo "scan: $*"
  verdict FAIL
}

declare -A netlist report
level=""
work=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist[${2%%=*}]=${2#*=}; shift 2 ;;
    --report) report[${2%%=*}]=${2#*=}; shift 2 ;;
    --work) work=$2; shift 2 ;;
    -*) miss "unknown option $1" ;;
    *)
      if [ -z "$level" ]; then
        level=$1
      else
        netlist[$level]=$1
      fi
      shift ;;
  esac
done

case "$level" in
  dcmp_lane | dcmp_decoder) levels="$level" ;;
  dcmp_engine) levels="dcmp_engine dcmp_lane dcmp_decoder" ;;
  *)
    echo "usage: run.sh [--netlist LEVEL=FILE] [--report LEVEL=FILE] [--work DIR] LEVEL [NETLIST]"
    echo "  LEVEL is dcmp_lane, dcmp_decoder or dcmp_engine. The netlists default to build/LEVEL/final.v,"
    echo "  the chain reports to build/LEVEL/reports/chains.txt, and the work folder to build/scanwork/LEVEL."
    echo "  The top also reads the netlists and chain reports of both partitions."
    verdict FAIL ;;
esac
work=${work:-$root/build/scanwork/$level}
mkdir -p "$work" || miss "cannot create $work"

# Inputs
bench_args=(level "$level" work "$work")
netlists=()
for name in $levels; do
  file=${netlist[$name]:-$root/build/$name/final.v}
  chain_report=${report[$name]:-$root/build/$name/reports/chains.txt}
  [ -f "$file" ] || miss "missing netlist $file"
  [ -f "$chain_report" ] || miss "missing chain report $chain_report"
  echo "scan: $name netlist $file, chains $chain_report"
  netlists+=("$file")
  bench_args+=(netlist.$name "$file" report.$name "$chain_report")
done

# Cell models from the typical Liberty files of the three threshold voltages in use
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    found=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2[0-2]*.lib*)
    [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || miss "no single Liberty file for $group $vt in $FLOW_HOME"
    libraries+=("${found[0]}")
  done
done
commands=""
for file in "${libraries[@]}"; do
  commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$work/models.log" -p "${commands}opt -purge; write_verilog -noattr $work/liberty_cells.v" > /dev/null \
  || miss "yosys could not build the cell models (see $work/models.log)"

# Flop outputs change 100 ps after the clock edge. The clock tree has no delay in
# this simulation, so a flop behind more clock buffers would otherwise take the new
# value of its neighbour in the chain.
{
  echo '`timescale 1ns / 10ps'
  sed -E 's/^(\s*\S+) <= /\1 <= #0.1 /' "$work/liberty_cells.v"
} > "$work/cells.v"

sram_models=("$root"/tb/models/*.sv)
tclsh "$here/scan_bench.tcl" "${bench_args[@]}" models "$work/cells.v ${sram_models[*]}" \
  || miss "the testbench could not be written"
source "$work/bench.env"

# Simulation
start=$(date +%s)
iverilog -g2012 -o "$work/scan.vvp" -s scan_tb -I "$work" \
  -P scan_tb.CHAINS=$chains -P scan_tb.LONGEST=$longest \
  "$work/cells.v" "$here/clock_gate_model.v" "$work/cell_wrappers.v" "${sram_models[@]}" \
  "${netlists[@]}" "$here/scan_tb.sv" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; miss "iverilog failed (see $work/compile.log)"; }
if [ -s "$work/compile.log" ]; then
  echo "scan: iverilog warnings (see $work/compile.log)"
  head -5 "$work/compile.log"
fi
vvp -n "$work/scan.vvp" > "$work/sim.log" 2>&1 || { tail -20 "$work/sim.log"; miss "vvp failed (see $work/sim.log)"; }
echo "scan: simulated in $(( $(date +%s) - start )) s"

grep '^chain ' "$work/sim.log"
summary=$(grep '^scan_tb: ' "$work/sim.log") || miss "the testbench ended without a result"
echo "$summary"
passes=$(grep -c '^chain .*, PASS$' "$work/sim.log")
[ "$passes" -eq "$chains" ] && [ "$summary" = "scan_tb: $chains passed, 0 failed" ] || verdict FAIL
verdict PASS
