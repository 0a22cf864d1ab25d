#!/usr/bin/env bash
# Runs chains of make targets side by side and ends with the count. A chain is
# its targets joined by '+', run in order; a chain goes on after a failure.
set -u
mkdir -p build/ci/logs

run_chain() {
  local index=$1 chain=$2 target start verdict
  : > "build/ci/logs/chain_$index.txt"
  for target in ${chain//+/ }; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "build/ci/logs/$target.log" 2>&1; then
      verdict=PASS
    else
      verdict=FAIL
    fi
    {
      echo "$verdict $target ($(( $(date +%s) - start )) s)"
      if [ "$verdict" = FAIL ]; then
        tail -25 "build/ci/logs/$target.log" | sed 's/^/    /'
      fi
      grep -h "^SIGNOFF \|^figures:" "build/ci/logs/$target.log" | sed 's/^/    /'
    } >> "build/ci/logs/chain_$index.txt"
  done
}

index=0
for chain in "$@"; do
  index=$((index + 1))
  run_chain "$index" "$chain" &
done
wait

passed=0
failed=0
for index in $(seq 1 $#); do
  cat "build/ci/logs/chain_$index.txt"
  passed=$((passed + $(grep -c '^PASS ' "build/ci/logs/chain_$index.txt")))
  failed=$((failed + $(grep -c '^FAIL ' "build/ci/logs/chain_$index.txt")))
done
targets=$(echo "$@" | tr ' +' '\n\n' | grep -c .)
if [ $((passed + failed)) -ne "$targets" ]; then
  echo "$targets targets given, $((passed + failed)) with a verdict"
  failed=$((failed + targets - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
