#!/bin/sh
# stamp.sh check|write OUTPUT SETTINGS INPUT...
# check succeeds when OUTPUT exists and its inputs hash as they did at the last write
mode=$1
output=$2
settings=$3
shift 3
for input in "$@"; do
  [ -f "$input" ] || { echo "stamp.sh: missing input $input" >&2; exit 1; }
done
sum=$( (echo "$settings"; sha256sum "$@") | sha256sum | cut -d' ' -f1)
case $mode in
  check) [ -f "$output" ] && [ "$(cat "$output.sum" 2>/dev/null)" = "$sum" ] ;;
  write) echo "$sum" > "$output.sum" ;;
  *) echo "stamp.sh: unknown mode $mode" >&2; exit 2 ;;
esac
