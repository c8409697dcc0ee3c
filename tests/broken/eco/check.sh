#!/usr/bin/env bash
# Broken version 1.1 designs against the checks that must catch them

set -u -o pipefail
cd "$(dirname "$0")/../../.."

list=tests/broken/eco/expected.txt
work=${BROKEN_WORK:-build/eco/bench/broken}
jobs=${SIM_JOBS:-4}

# patched sources of version 1.1
make --no-print-directory eco-src > /dev/null || { echo "broken: make eco-src failed"; exit 1; }

caught=0
missed=0
while read -r name target run message; do
  [[ -z $name || $name == \#* ]] && continue
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  echo "broken: $name, expecting $target run $run to fail with: $message"

  # copy the patched sources and break them
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r build/eco/src/rtl build/eco/src/tb "$copy"/
  if ! patch -d "$copy" -p1 --quiet --no-backup-if-mismatch < tests/broken/eco/$name.patch; then
    echo "broken: $name does not apply"
    missed=$((missed + 1))
    continue
  fi
  sed "s|build/eco/src/|$copy/|g" eco/design.json > "$copy"/design.json
  rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$copy"/design.json)
  sim=(make --no-print-directory -f tools/sim.mk SIM_DESIGN="$copy"/design.json SIM_OUT="$copy"/bench SIM_JOBS="$jobs")

  # run the target that must catch it
  case $target in
    bench)
      "${sim[@]}" sim-verilator > "$copy"/make.log 2>&1
      folder=$copy/bench/verilator ;;
    stages3)
      "${sim[@]}" sim-stages3-verilator > "$copy"/make.log 2>&1
      folder=$copy/bench/stages3/verilator ;;
    probe)
      "${sim[@]}" crossing-probe PROBE_RTL="$rtl" PROBE_FILES="$copy"/tb/pex_crossing_probe.sv \
          PROBE_HITS_RESTARTS="+probe_clip +probe_saturated" > "$copy"/make.log 2>&1
      folder=$copy/bench/crossing-probe/verilator ;;
    *)
      echo "broken: unknown target $target"
      missed=$((missed + 1))
      continue ;;
  esac
  grep -E '^\+test=| total |PASS$|FAIL' "$copy"/make.log | sed 's/^/  /'

  # the named run must fail with the listed message
  if [ $target = probe ]; then
    log=$folder/$run.log
  else
    index=$(grep -n -x -- "+test=$run" "$folder"/runs.txt | cut -d: -f1)
    log=$folder/run.$((index - 1)).log
  fi
  if [ -f "$log" ] && grep -q -E 'BENCH FAIL|CROSSING PROBE FAIL|PROBE FAIL' "$log" && grep -q -F -- "$message" "$log"; then
    echo "broken: $name caught"
    caught=$((caught + 1))
  else
    echo "broken: $name NOT caught, see $log"
    missed=$((missed + 1))
  fi
done < "$list"

echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
