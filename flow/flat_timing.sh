#!/usr/bin/env bash
# Flat timing of the engine: one sta session for each mode and corner, then the verdict

reports=${FLAT_REPORTS:-build/flat_timing}
runs=${FLAT_RUNS:-func_slow func_fast shift_slow shift_fast}
threads=${FLAT_THREADS:-2}
mkdir -p "$reports"
export FLAT_REPORTS=$reports

verdict=PASS
for run in $runs; do
  mode=${run%_*}
  corner=${run#*_}

  FLAT_MODE=$mode FLAT_CORNER=$corner /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -o "$reports/$run.time" \
    sta -no_init -no_splash -threads "$threads" -exit flow/flat_timing.tcl > "$reports/$run.log" 2>&1
  status=$?

  # A session that stops or prints an error fails, whatever it printed before.
  line=$(grep '^flat ' "$reports/$run.log" | tail -n 1)
  error=$(grep -m 1 '^Error' "$reports/$run.log")
  if [ $status -ne 0 ] || [ -n "$error" ] || [ -z "$line" ]; then
    line="flat $mode $corner: FAIL (${error:-sta exited with status $status})"
  fi
  echo "$line"
  if [[ $line != *": PASS" ]]; then
    verdict=FAIL
  fi
done

echo "FLAT $verdict"
[ $verdict = PASS ]
