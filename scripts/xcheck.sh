#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

build=build/xcheck
bench=(tests/xcheck/fakeram7_256x34.v tests/xcheck/fakeram_256x64.v
       tests/xcheck/ICGx1_ASAP7_75t_L.v tests/xcheck/xcheck_tb.sv)
run_seconds=300

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

case "${1:-}" in
  "") mode=check ;;
  --self-test) mode=self_test ;;
  *) fail "unknown option $1 (use no option or --self-test)" ;;
esac

# tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
version=$(iverilog -V 2>&1 | head -n 1)
[[ $version == "Icarus Verilog version 13."* ]] || fail "Icarus Verilog 13 is needed, found: $version"

rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
[[ -n $rtl ]] || fail "design.json lists no RTL"
mapfile -t rtl_files <<< "$rtl"
for file in "${rtl_files[@]}" "${bench[@]}"; do
  [[ -f $file ]] || fail "missing source $file"
done

# simulate NAME [RTL FILE REPLACEMENT]: build and run in build/xcheck/NAME, 0 only on a pass
simulate() {
  local name=$1 original=${2:-} replacement=${3:-}
  local folder=$build/$name
  local sources=()
  rm -rf "$folder"
  mkdir -p "$folder"

  for file in "${rtl_files[@]}"; do
    if [[ $file == "$original" ]]; then
      sources+=("$replacement")
    else
      sources+=("$file")
    fi
  done

  if ! timeout 120 iverilog -g2012 -o "$folder/xcheck.vvp" -s xcheck_tb "${sources[@]}" "${bench[@]}" \
      > "$folder/compile.log" 2>&1; then
    echo "xcheck: $name: compile failed, see $folder/compile.log" >&2
    grep -v 'sorry: constant selects' "$folder/compile.log" | grep -E 'error|syntax' | sort -u | head -n 20 >&2
    return 1
  fi

  local status=0
  timeout "$run_seconds" vvp -n "$folder/xcheck.vvp" > "$folder/run.log" 2>&1 || status=$?
  grep '^XCHECK' "$folder/run.log" | grep -v '^XCHECK PASS$'
  if [[ $status -eq 124 ]]; then
    echo "xcheck: $name: run stopped after $run_seconds s" >&2
    return 1
  fi
  if [[ $status -ne 0 ]]; then
    echo "xcheck: $name: simulator exit code $status, see $folder/run.log" >&2
    return 1
  fi
  if grep -q '^XCHECK FAIL' "$folder/run.log"; then
    return 1
  fi
  if [[ $(grep -v '^[[:space:]]*$' "$folder/run.log" | tail -n 1) != "XCHECK PASS" ]]; then
    echo "xcheck: $name: the run ended without its pass line, see $folder/run.log" >&2
    return 1
  fi
  return 0
}

if [[ $mode == check ]]; then
  simulate run || fail "the four-state check did not pass"
  echo "xcheck: PASS"
  exit 0
fi

# self-test: the clean design passes, and the planted fault fails on an unknown output
simulate run || fail "self-test: the clean design does not pass"

target=rtl/top/top_intake.sv
faulty=$build/self_test/top_intake.sv
mkdir -p "$build/self_test"
[[ $(grep -c "startup_credits <= 3'(DEPTH);" "$target") -eq 1 ]] \
  || fail "self-test: the reset of startup_credits is no longer found in $target"
grep -v "startup_credits <= 3'(DEPTH);" "$target" > "$faulty"
[[ $(( $(wc -l < "$target") - $(wc -l < "$faulty") )) -eq 1 ]] || fail "self-test: the fault was not planted"

if simulate self_test/fault "$target" "$faulty" > "$build/self_test/fault.txt" 2>&1; then
  cat "$build/self_test/fault.txt"
  fail "self-test: the planted fault was not caught"
fi
cat "$build/self_test/fault.txt"
grep -q '^XCHECK FAIL .*unknown control output' "$build/self_test/fault/run.log" \
  || fail "self-test: the faulty run failed, but not on an unknown control output"
echo "xcheck: self-test PASS (the reset taken off startup_credits in top_intake.sv is caught)"
