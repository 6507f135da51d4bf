#!/usr/bin/env bash
# Runs each make target given, in order, and ends with a count of passed and failed steps.
set -u
passed=0
failed=0
failed_names=()
for target in "$@"; do
  echo "=== step $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== step $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("$target")
    echo "=== step $target FAILED after $(( $(date +%s) - start )) s"
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
