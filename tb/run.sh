#!/usr/bin/env bash
# Chitose-SDH testbench runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
build=${BUILD_DIR:-build/tb}
kit_models=${KIT_MODELS:-tests/models/kit_cells.v}
rtl_list=${RTL_LIST:-rtl/files.f}
jobs=${JOBS:-4}

runs=(
  "+test=workload"
  "+test=latency"
  "+test=fence"
  "+test=throttle"
  "+test=parity"
  "+test=backinv"
  "+test=closing"
  "+test=migrate"
  "+test=regs"
  "+test=reset_clk"
  "+test=reset_hclk"
  "+test=one_bank"
)

# Check the inputs before building, since a missing file is a failure.
if [ ! -f "$kit_models" ]; then
  echo "FAIL kit cell models not found at $kit_models (set KIT_MODELS)"
  exit 1
fi
if [ ! -f "$rtl_list" ]; then
  echo "FAIL file list not found at $rtl_list (set RTL_LIST)"
  exit 1
fi
missing=0
for file in $(cat "$rtl_list") macros/*.v tb/sdh_ref_pkg.sv tb/chitose_sdh_tb.sv; do
  [ -f "$file" ] || { echo "FAIL missing $file"; missing=1; }
done
[ "$missing" = 0 ] || exit 1

# Build as the sign-off does, with at most four compile jobs.
mkdir -p "$build"
echo "building the bench in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -j 4 --Mdir "$build/obj" --top-module chitose_sdh_tb -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-groups 4 --output-split-cfuncs 1000 "$kit_models" macros/*.v $(cat "$rtl_list") tb/sdh_ref_pkg.sv tb/chitose_sdh_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "FAIL build, see $build/build.log"
  exit 1
fi

# Judge one run by its log, as the sign-off does.
verdict() {
  local log=$1
  local last
  last=$(grep -v -E '^(FIGURE |SIGNOFF |- )' "$log" | sed '/^\s*$/d' | tail -n 1)
  if grep -q "BENCH FAIL" "$log"; then
    grep -m 1 "BENCH FAIL" "$log"
  elif grep -q -E "%(Error|Fatal)" "$log"; then
    grep -m 1 -E "%(Error|Fatal)" "$log"
  elif [ "$last" != "BENCH PASS" ]; then
    echo "last line is '$last'"
  else
    echo "BENCH PASS"
  fi
}

run_one() {
  local args=$1
  local name
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  local log="$build/run.$name.log"
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" +verilator+seed+1 $args +period_ns=1 > "$log" 2>&1
  local code=$?
  local result
  result=$(verdict "$log")
  [ "$code" = 0 ] || [ "$result" != "BENCH PASS" ] || result="exit code $code"
  local seconds
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  printf '%-28s %-6s %6ss  %s\n' "$name" "$([ "$result" = "BENCH PASS" ] && echo pass || echo FAIL)" "${seconds:-?}" "$result"
  grep "^FIGURE" "$log" | sed 's/^/    /'
}

echo "running ${#runs[@]} runs, $jobs at a time"
status_dir=$(mktemp -d)
index=0
for args in "${runs[@]}"; do
  index=$((index + 1))
  run_one "$args" > "$status_dir/$(printf '%02d' $index)" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
done
wait
cat "$status_dir"/*
failed=$(grep -c " FAIL " "$status_dir"/* | awk -F: '{s += $2} END {print s}')
rm -rf "$status_dir"
if [ "$failed" != 0 ]; then
  echo "$failed of ${#runs[@]} runs failed"
  exit 1
fi
echo "all ${#runs[@]} runs passed"
