#!/bin/bash
# ============================================================================
# run_bench.sh  Run every bench entry of design.json and judge it
# ============================================================================

set -u
log_dir=$1
shift
mkdir -p "$log_dir"
design=${DESIGN_JSON:-design.json}

period=$(python3 -c 'import json; print(json.load(open("'"$design"'"))["clocks"][0]["period_ns"])')
failed=0
summary="$log_dir/summary.txt"
: > "$summary"

# ---------------------------------------------------------------- runs

while IFS= read -r arguments; do
  name=$(echo "$arguments" | sed -e 's/^+//' -e 's/ +/,/g')
  seed=$(echo "$arguments" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  seed=${seed:-1}
  # a simulator with a seed option of its own gets each run's +seed there too
  seed_option=()
  if [ -n "${BENCH_SEED_OPTION:-}" ]; then
    seed_option=($BENCH_SEED_OPTION "$seed")
  fi
  log="$log_dir/$name.log"

  start=$(date +%s.%N)
  "$@" "${seed_option[@]}" $arguments "+period_ns=$period" > "$log" 2>&1
  status=$?
  finish=$(date +%s.%N)
  seconds=$(awk -v a="$start" -v b="$finish" 'BEGIN { printf "%.2f", b - a }')

  # the simulator's own closing lines start with '- '
  last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  verdict=PASS
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-26s %-4s %7s s\n' "$name" "$verdict" "$seconds" | tee -a "$summary"
  grep '^FIGURE' "$log" | sed 's/^/    /' | tee -a "$summary"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -e '^ERROR' -e 'BENCH FAIL' "$log" | sed 's/^/    /'
  fi
done < <(python3 -c 'import json; [print(a) for a in json.load(open("'"$design"'"))["bench"]["plusargs"]]')

# ---------------------------------------------------------------- verdict

if [ "$failed" -ne 0 ]; then
  echo "$failed bench runs failed, logs in $log_dir"
  exit 1
fi
echo "every bench run passed, logs in $log_dir"
