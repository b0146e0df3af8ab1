#!/bin/sh
# usage: tb/run.sh [TEST ...]   (no argument runs every line of tb/runs)
# TB_BUILD sets the build folder, relative to the repository root, so several builds can run side by side;
# RTL_DIR takes the design from another folder of the same layout
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=${TB_BUILD:-build/tb}
case $out in
  /*) ;;
  *) out=$root/$out ;;
esac
rtl=${RTL_DIR:-rtl}
threads=${TB_THREADS:-3}
period_ns=${PERIOD_NS:-1.0}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

# the black-box stub in rtl/ gives way to the simulation model
sources=""
for file in "$rtl"/*.sv; do
  name=$(basename "$file")
  if [ -f "views/sim/$name" ]; then
    continue
  fi
  sources="$sources $file"
done
sources="$sources $(ls views/sim/*.v views/sim/*.sv 2>/dev/null | tr '\n' ' ')"

# the binary is rebuilt when the sources' names or contents change, not their dates
binary=$out/obj/vlsu_tb
stamp=$out/obj/sources.sha256
digest=$( (echo $sources "$cells" tb/vlsu_tb.sv; cat $sources "$cells" tb/vlsu_tb.sv) | sha256sum | cut -d' ' -f1)
stale=1
if [ -x "$binary" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  stale=0
fi

if [ $stale -eq 1 ]; then
  echo "building the testbench"
fi
if [ $stale -eq 1 ] && ! timeout 1200 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     -CFLAGS -O1 --output-split 20000 \
     --top-module vlsu_tb -Mdir "$out/obj" -o vlsu_tb \
     $sources "$cells" tb/vlsu_tb.sv > "$out/build.log" 2>&1; then
  tail -40 "$out/build.log"
  echo "build failed"
  exit 1
fi
if [ $stale -eq 1 ]; then
  echo "$digest" > "$stamp"
fi

failures=0
total_start=$(date +%s.%N)
while IFS= read -r plusargs; do
  [ -z "$plusargs" ] && continue
  test=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([^ ]*\).*/\1/p')
  if [ $# -gt 0 ]; then
    wanted=0
    for name in "$@"; do
      [ "$name" = "$test" ] && wanted=1
    done
    [ $wanted -eq 0 ] && continue
  fi
  log=$out/$test.$seed.log
  start=$(date +%s.%N)
  timeout 120 "$out/obj/vlsu_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    result=pass
  else
    result=FAIL
    failures=$((failures + 1))
  fi
  printf '%-16s seed %-3s %-5s %6.1f s\n' "$test" "$seed" "$result" "$seconds"
  grep '^FIGURE' "$log"
  [ "$result" = FAIL ] && grep -m 8 "ERROR\|Error\|BENCH FAIL" "$log"
done < tb/runs
echo "total $(echo "$(date +%s.%N) - $total_start" | bc) s, $failures failing"
[ $failures -eq 0 ]
