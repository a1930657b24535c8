#!/bin/bash
# Case for flow/source_dates.py: an unchanged file dated anew gets its recorded date back, a changed
# file keeps its new date, and an unparsed record line stops the script.
# usage: tests/cases/source_dates_case.sh WORK
set -euo pipefail
script="$(cd "$(dirname "$0")/../.." && pwd)/flow/source_dates.py"
work="$1"
rm -rf "$work"
mkdir -p "$work/tree/build"
cd "$work"
echo same > tree/kept.txt
echo first > tree/edited.txt
echo output > tree/build/out.txt
touch -d '2026-01-01 00:00:00' tree/kept.txt tree/edited.txt
python3 "$script" record.tsv tree
grep -q 'build/out.txt' record.tsv && { echo "FAIL, the build folder was recorded"; exit 1; }

# a fresh checkout: both files dated now, one of them changed
touch tree/kept.txt
echo second > tree/edited.txt
python3 "$script" record.tsv tree | tee summary.txt
grep -q '2 files, 1 new or changed, 1 given back' summary.txt || { echo "FAIL, summary"; exit 1; }
test "$(date -r tree/kept.txt +%F)" = 2026-01-01 || { echo "FAIL, kept.txt did not get its date back"; exit 1; }
test "$(date -r tree/edited.txt +%F)" != 2026-01-01 || { echo "FAIL, edited.txt lost its new date"; exit 1; }

# a broken record is refused
printf 'not a record line\n' > broken.tsv
if python3 "$script" broken.tsv tree > broken.log 2>&1; then
  echo "FAIL, the broken record was read"; exit 1
fi
grep -q 'unparsed line' broken.log || { echo "FAIL, no reason given for the broken record"; exit 1; }
echo "source_dates case: PASS"
