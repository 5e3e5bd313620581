#!/usr/bin/env bash
# Seeds of the side-by-side check
set -euo pipefail
jobs=4
cycles=0
expect=pass
name=lp-equiv-bad
logs=""
limit=600
while [ $# -gt 0 ]; do
  case "$1" in
    --jobs) jobs="$2"; shift 2 ;;
    --cycles) cycles="$2"; shift 2 ;;
    --expect-mismatch) expect=mismatch; shift ;;
    --name) name="$2"; shift 2 ;;
    --logs) logs="$2"; shift 2 ;;
    *) break ;;
  esac
done
sim="${1:?no simulator given}"
shift
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ] || [ -z "$logs" ]; then
  echo "lp-equiv: no seeds or no log folder given" >&2
  exit 1
fi
if [ ! -x "$sim" ]; then
  echo "lp-equiv: $sim not found" >&2
  exit 1
fi
mkdir -p "$logs"
plusargs=()
[ "$cycles" != 0 ] && plusargs+=("+cycles=$cycles")

# Run one seed, with its progress on the console and a line of result in its own file
run_seed() {
  local seed="$1"
  local log="$logs/seed_$seed.log"
  local begin end status
  begin=$(date +%s.%N)
  set +e
  timeout "$limit" "$sim" "+seed=$seed" "${plusargs[@]}" 2>&1 | tee "$log" | grep --line-buffered "^lp_equiv: cycle\|MISMATCH\|LP-EQUIV" | sed -u "s/^/seed $seed: /"
  status=${PIPESTATUS[0]}
  set -e
  end=$(date +%s.%N)
  printf '%s %.1f\n' "$status" "$(echo "$end - $begin" | bc)" > "$logs/seed_$seed.status"
}

# Run the seeds as processes of one thread each, at most $jobs at a time
echo "lp-equiv: ${#seeds[@]} seeds on $jobs processes, logs in $logs"
rm -f "$logs"/seed_*.status
for seed in "${seeds[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_seed "$seed" &
done
wait

# Judge every seed from its exit status and its last line
# A bad input counts as caught only on a mismatch, never on a crash, a time-out or a short run.
failed=0
for seed in "${seeds[@]}"; do
  log="$logs/seed_$seed.log"
  read -r status seconds < "$logs/seed_$seed.status"
  last="$(grep "^LP-EQUIV" "$log" | tail -n 1 || true)"
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && [[ "$last" == "LP-EQUIV PASS"* ]] && ! grep -q "%Error\|MISMATCH" "$log"; then
      echo "lp-equiv: seed $seed passed in $seconds s"
    else
      echo "lp-equiv: seed $seed FAILED in $seconds s (exit $status): ${last:-no result line}"
      failed=$((failed + 1))
    fi
  else
    first="$(grep -m 1 "MISMATCH" "$log" || true)"
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [[ "$last" == "LP-EQUIV FAIL"* ]] && [ -n "$first" ]; then
      echo "$name: seed $seed failed as it must, in $seconds s: ${first#lp_equiv: }"
    else
      echo "$name: seed $seed did not end on a mismatch (exit $status, $seconds s): ${last:-no result line}"
      failed=$((failed + 1))
    fi
  fi
  grep "^lp_equiv: " "$log" | grep -v "^lp_equiv: cycle \|^lp_equiv: seed \|MISMATCH" | sed "s/^lp_equiv: /  /" || true
done

if [ "$expect" = pass ]; then
  echo "lp-equiv: $((${#seeds[@]} - failed)) of ${#seeds[@]} seeds passed"
  [ "$failed" -eq 0 ] && echo "LP-EQUIV PASS" || echo "LP-EQUIV FAIL"
else
  echo "$name: $((${#seeds[@]} - failed)) of ${#seeds[@]} seeds caught the bad input"
  if [ "$failed" -eq 0 ]; then
    echo "LP-EQUIV BAD INPUT CAUGHT"
  else
    echo "LP-EQUIV BAD INPUT MISSED: the check passed or could not run on the bad input"
  fi
fi
test "$failed" -eq 0
