#!/usr/bin/env bash
# Runs each make target given, keeps going after a failure, and ends with the count.
set -u
mkdir -p build/ci/logs
passed=0
failed=0
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "build/ci/logs/$target.log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "$verdict $target ($(( $(date +%s) - start )) s)"
  if [ "$verdict" = FAIL ]; then
    tail -25 "build/ci/logs/$target.log" | sed 's/^/    /'
  fi
  grep -h "^SIGNOFF \|^figures:" "build/ci/logs/$target.log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
