#!/bin/bash
# Flow stage runner

# Name, log, outputs, inputs, command
name=$1
log=$2
outputs=$3
inputs=$4
shift 4
stamp=${log%.log}.sha256

# Hash the command and the contents of the inputs
hash=$({ printf '%s\n' "$*"; sha256sum $inputs; } | sha256sum | cut -d' ' -f1)
if [ "${PIPESTATUS[0]}" != 0 ]; then
  echo "$name: an input is missing" >&2
  exit 1
fi

# Skip while the outputs exist and the hash is unchanged
current=yes
for output in $outputs; do
  [ -e "$output" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged, skipped"
  exit 0
fi

# Run, keeping the whole log and showing the main lines
mkdir -p "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
progress='^(\[(WARNING|ERROR)|Error|Cells |Die |Core |Scan flops|Clock gates|Synchronizer|Chain |Tap |Pins: |tns |wns |worst slack|Design area|   Chip area|Timing |Clock |SRAM clock|Macro clock|Partition |Leaf buffers|Antenna diodes|TopMetal2 supply|Buffers at|Input diodes|Router violations|Unrouted nets|ECO cells|View |GDS written|Stage |Port reference|Macro output|Fixed )|^ +[0-9]+ +[0-9.E+]+ cells *$'
"$@" 2>&1 | tee "$log" | { grep --line-buffered -E "$progress" || true; }
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
if [ "$status" != 0 ]; then
  tail -n 20 "$log" >&2
  echo "$name: failed after $seconds s, see $log" >&2
  exit 1
fi
for output in $outputs; do
  if [ ! -e "$output" ]; then
    echo "$name: $output was not written" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
echo "$name: done in $seconds s"
