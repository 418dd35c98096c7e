#!/bin/sh
# usage: tools/sim/bench.sh verilator|poppy [+test=NAME[:+case=A,B] ...], from the project root
set -eu

simulator=${1:?verilator or poppy}
shift
threads=4
lanes=${BENCH_LANES:-}
build=build/tb/$simulator${lanes:+_lanes$lanes}
mkdir -p "$build"

json() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print($1)"
}

files=$(json "' '.join(d['files'] + d['bench']['files'])")

# another lane count is the build's define of the top's default
defines=
if [ -n "$lanes" ]; then
  defines=-DTNR_LANES=$lanes
fi
includes=$(json "' '.join('-I' + i for i in d['bench']['inc'])")
top=$(json "d['bench']['top']")
period=$(json "d['clocks'][0]['period_ns']")
if [ $# -eq 0 ]; then
  runs=$(json "'\n'.join(a.replace(' ', ':') for a in d['bench']['plusargs'])")
else
  runs=$*
fi

# kit models: the SRAM macros, and the scan clock gate with its latch primitive
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

case $simulator in
  verilator)
    verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $defines \
      $includes --top-module "$top" -Mdir "$build" -o "$top" $models $files > "$build/build.log" 2>&1 \
      || { tail -30 "$build/build.log"; exit 1; }
    ;;
  poppy)
    printf '%s\n' -DFUNCTIONAL $defines $includes $models $files > "$build/files.f"
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac

status=0
for run in $runs; do
  args=$(echo "$run" | tr ':' ' ')
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log=$build/$name.log
  start=$(date +%s.%N)
  case $simulator in
    verilator)
      "$build/$top" $args +period_ns=$period > "$log" 2>&1 || true
      ;;
    poppy)
      poppy sim -f "$build/files.f" --top "$top" --threads $threads --cache "$build/cache" --seed 1 \
        $args +period_ns=$period > "$log" 2>&1 || true
      ;;
  esac
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|ERROR' "$log"; then
    status=1
    printf '%-22s %6.1f s  %s\n' "$name" "$seconds" "${verdict:-$last}"
  else
    printf '%-22s %6.1f s  BENCH PASS\n' "$name" "$seconds"
  fi
  grep '^FIGURE' "$log" || true
done
exit $status
