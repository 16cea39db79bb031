#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "${1:-$(dirname "$0")/..}" && pwd) || exit 1
build=${PORT_FLUSH_BUILD:-$root/build/port_flush}
run_seconds=120

fail() {
  echo "PORT FLUSH FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done

# the partition's own file list, then the clock-gate model and the bench
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/sch_port.json") \
  || fail "cannot read the file list of designs/sch_port.json"
mapfile -t sources <<< "$rtl"
sources+=(tests/xcheck/ICGx1_ASAP7_75t_L.v tb/mac_model.sv tb/ring_host.sv tb/port_flush_tb.sv)
paths=()
for file in "${sources[@]}"; do
  [[ -f $root/$file ]] || fail "missing source $root/$file"
  paths+=("$root/$file")
done

rm -rf "$build/obj"
mkdir -p "$build/obj"
if ! verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal --top-module port_flush_tb -Mdir "$build/obj" -o port_flush_tb \
    "${paths[@]}" > "$build/compile.log" 2>&1; then
  tail -n 20 "$build/compile.log"
  fail "the testbench did not build, see $build/compile.log"
fi

# the simulator's own closing lines start with "- ", "%" or a time stamp
status=0
timeout "$run_seconds" "$build/obj/port_flush_tb" > "$build/run.log" 2>&1 || status=$?
grep -Ev '^(- |%|\[[0-9]+\] %|Aborting)' "$build/run.log" > "$build/bench.log"
cat "$build/bench.log"
last=$(grep -v '^[[:space:]]*$' "$build/bench.log" | tail -n 1)
if [[ $status -eq 124 ]]; then
  fail "the run was stopped after $run_seconds s"
fi
if [[ $last == "PORT FLUSH PASS" && $status -eq 0 ]]; then
  exit 0
fi
[[ $last == "PORT FLUSH FAIL"* ]] || fail "the run ended without its final line (exit code $status), see $build/run.log"
exit 1
