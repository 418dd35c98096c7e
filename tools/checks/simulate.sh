#!/bin/sh
# usage: tools/checks/simulate.sh FOLDER TOP WORD SOURCE|INCLUDE_FOLDER|+PLUSARG|-DNAME=VALUE..., from the project root
# The run passes only on the exit status 0 and a line "WORD PASS" with no "WORD FAIL" line.
set -u

folder=$1
top=$2
word=$3
shift 3
threads=${CHECK_THREADS:-4}
limit=${CHECK_TIMEOUT_S:-110}
log=$folder/sim.log
mkdir -p "$folder"

sources=""
plusargs=""
defines=""
for arg in "$@"; do
  case $arg in
    +*) plusargs="$plusargs $arg" ;;
    -D*) defines="$defines $arg" ;;
    *)
      if [ -d "$arg" ]; then
        sources="$sources -I$arg"
        continue
      fi
      if [ ! -f "$arg" ]; then
        echo "FAIL $top: no file $arg"
        exit 1
      fi
      sources="$sources $arg"
      ;;
  esac
done

# The cells run as zero-delay models without their specify blocks, and FUNCTIONAL selects the
# SRAM models that have no timing checks.
printf '%s\n' -DFUNCTIONAL $defines -nospecify $sources > "$folder/files.f"

start=$(date +%s)
timeout -k 5 "$limit" poppy sim -f "$folder/files.f" --top "$top" --threads "$threads" \
  --build-threads "$threads" --seed 1 $plusargs > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^$word (PASS|FAIL)" "$log"
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "FAIL $top: stopped after $limit s, log $log"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^$word PASS" "$log" || grep -q "^$word FAIL" "$log"; then
  grep -E 'error:|ERROR:|FATAL:' "$log" | head -20
  echo "FAIL $top in $seconds s (exit status $status), log $log"
  exit 1
fi
echo "PASS $top in $seconds s"
