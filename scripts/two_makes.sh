#!/bin/bash
# Two makes at once on one build folder. Both run the given targets with -j 1 at the same time; on an
# up-to-date folder neither may run a recipe or rewrite a stamp. Any line of their output but make's own
# "Nothing to be done" and "is up to date" notes fails the check, and the lines are printed.
# Usage: scripts/two_makes.sh TARGET...
set -u
work=$(mktemp -d)
make --no-print-directory "$@" > "$work/first.log" 2>&1 &
first=$!
make --no-print-directory "$@" > "$work/second.log" 2>&1 &
second=$!
status=0
wait $first || status=1
wait $second || status=1
extra=$(grep -hv -e "Nothing to be done for" -e "is up to date" "$work/first.log" "$work/second.log")
if [ $status -ne 0 ] || [ -n "$extra" ]; then
  echo "two makes: FAIL, a make ran something or failed (status $status):"
  printf '%s\n' "$extra" | head -40
  rm -rf "$work"
  exit 1
fi
echo "two makes: PASS, both makes of '$*' found everything up to date and ran nothing"
rm -rf "$work"
