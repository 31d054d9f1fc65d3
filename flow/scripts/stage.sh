#!/bin/bash
# Run a flow stage when the content of its inputs has changed
set -o pipefail

name=$1
outputs=$2
inputs=$3
values=$4
shift 5

stamp_dir=$RESULTS_DIR/stamps
log_dir=$RESULTS_DIR/logs
mkdir -p "$stamp_dir" "$log_dir" "$RESULTS_DIR/reports"

# Hash every input file and the stage's settings
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$name: missing input $file" >&2
    exit 1
  fi
done
digest=$( { sha256sum $inputs | awk '{print $1}'; echo "$values"; } | sha256sum | awk '{print $1}')

# Skip a stage whose inputs and outputs are unchanged
current=yes
for file in $outputs; do
  [ -f "$file" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp_dir/$name" ] && [ "$(cat "$stamp_dir/$name")" = "$digest" ]; then
  echo "$name: up to date"
  exit 0
fi

echo "$name: running, log in $log_dir/$name.log"
rm -f "$stamp_dir/$name"
start=$(date +%s)
if ! "$@" 2>&1 | tee "$log_dir/$name.log"; then
  echo "$name: failed after $(( $(date +%s) - start )) s, see $log_dir/$name.log" >&2
  exit 1
fi
echo "$digest" > "$stamp_dir/$name"
echo "$name: done in $(( $(date +%s) - start )) s"
