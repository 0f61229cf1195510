#!/usr/bin/env bash
# Bad inputs that run.sh must reject, made from the lane: check_fails.sh [LANE_NETLIST]
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:-$root/build/dcmp_lane/final.v}
report=$root/build/dcmp_lane/reports/chains.txt
work=$root/build/scanwork/fails
mkdir -p "$work"
for file in "$netlist" "$report"; do
  if [ ! -f "$file" ]; then
    echo "check_fails: missing $file"
    exit 1
  fi
done

# Broken link: the flop at position 600 of chain 1 takes its SI from the net that feeds
# position 599, so that flop 599 drops out and the chain is one flop short.
flop_name() {
  awk -v chain=1 -v position="$1" '$1 == chain && $2 == position { gsub(/\\/, "", $3); print $3 }' "$report"
}
bypassed=$(flop_name 599)
broken=$(flop_name 600)
awk -v bypassed="$bypassed" -v broken="$broken" '
  function instance_name(line) {
    if (match(line, /^ *[A-Za-z0-9_]+ +\\?[^ ]+ /)) {
      split(substr(line, 1, RLENGTH), fields, " ")
      name = fields[2]
      sub(/^\\/, "", name)
      return name
    }
    return ""
  }
  FNR == 1 { pass++ }
  /^ *[A-Za-z0-9_]+ +\\?[^ ]+ +\(/ { current = instance_name($0) }
  pass == 1 {
    if (current == bypassed && match($0, /\.SI\([^)]*\)/)) {
      source = substr($0, RSTART, RLENGTH)
    }
    next
  }
  current == broken && /\.SI\(/ { sub(/\.SI\([^)]*\)/, source); changed++ }
  { print }
  END { if (changed != 1 || source == "") exit 1 }
' "$netlist" "$netlist" > "$work/dcmp_lane_broken.v" || {
  echo "check_fails: could not break the link at chain 1 position 600"
  exit 1
}
echo "check_fails: $broken now reads the SI net of $bypassed"

# Wrong length: the last flop of chain 2 left out of the report
last=$(awk '$1 == 2 { count++ } END { print count - 1 }' "$report")
awk -v last="$last" '!($1 == 2 && $2 == last)' "$report" > "$work/chains_short.txt"
echo "check_fails: chain 2 reported with $last flops"

# Wrong order: two flops of chain 3 swapped in the report, lengths unchanged
awk 'NR == FNR { if ($1 == 3 && $2 == 10) first = $3; if ($1 == 3 && $2 == 12) second = $3; next }
  $1 == 3 && $2 == 10 { $3 = second }
  $1 == 3 && $2 == 12 { $3 = first }
  { print }' "$report" "$report" > "$work/chains_swapped.txt"
echo "check_fails: chain 3 positions 10 and 12 swapped in the report"

caught=0
expect_fail() {
  local label=$1
  shift
  echo "== $label"
  "$here/run.sh" --work "$work/$label" "$@" > "$work/$label.log" 2>&1
  local status=$?
  grep -E '^(chain .*FAIL|scan: |SCAN )' "$work/$label.log" | grep -v -E '^scan: (dcmp_|simulated)'
  if [ $status -ne 0 ] && [ "$(tail -1 "$work/$label.log")" = "SCAN FAIL" ]; then
    caught=$((caught + 1))
  else
    echo "check_fails: $label was not rejected"
  fi
}

expect_fail broken_link dcmp_lane "$work/dcmp_lane_broken.v"
expect_fail short_report --report dcmp_lane="$work/chains_short.txt" dcmp_lane "$netlist"
expect_fail swapped_report --report dcmp_lane="$work/chains_swapped.txt" dcmp_lane "$netlist"
expect_fail missing_netlist dcmp_lane "$work/no_such_netlist.v"

echo "check_fails: $caught of 4 bad inputs rejected"
[ $caught -eq 4 ]
