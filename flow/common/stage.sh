#!/usr/bin/env bash
# Flow stage runner
set -euo pipefail

usage="usage: stage.sh NAME STAMP --in FILE... --out FILE... -- COMMAND..."
name=${1:?$usage}
stamp=${2:?$usage}
shift 2

inputs=()
outputs=()
list=none
while (( $# )); do
  case $1 in
    --in) list=in ;;
    --out) list=out ;;
    --) shift; break ;;
    *) if [[ $list == in ]]; then inputs+=("$1")
       elif [[ $list == out ]]; then outputs+=("$1")
       else echo "$usage" >&2; exit 2; fi ;;
  esac
  shift
done
(( $# )) || { echo "$usage" >&2; exit 2; }

# Hash inputs and command
# The stamp holds the sha256 of both, so a fresh checkout with a kept build folder reruns nothing.
for file in "${inputs[@]}"; do
  [[ -f $file ]] || { echo "$name: missing input $file" >&2; exit 1; }
done
hash=$( { sha256sum -- "${inputs[@]}" | awk '{print $1}'; printf '%s\n' "$@"; } | sha256sum | awk '{print $1}')

# Skip when nothing changed
current=yes
[[ -f $stamp && $(cat "$stamp") == "$hash" ]] || current=no
for file in "${outputs[@]}"; do
  [[ -f $file ]] || current=no
done
if [[ $current == yes ]]; then
  echo "$name: up to date"
  exit 0
fi

# Run and log
# The hash is handed to the command, so that a stage of several steps can keep the steps that an
# earlier run of the same inputs finished (the top's ECO rounds do).
export STAGE_HASH=$hash
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
log=${stamp%.stamp}.log
echo "$name: running, log $log"
start=$(date +%s)
if ! "$@" 2>&1 | tee "$log"; then
  echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
seconds=$(( $(date +%s) - start ))
for file in "${outputs[@]}"; do
  [[ -f $file ]] || { echo "$name: FAILED, $file was not written" >&2; exit 1; }
done
echo "$hash" > "$stamp"
echo "$name $seconds s $(date -u +%FT%TZ)" >> "$(dirname "$stamp")/runtime.txt"
echo "$name: done in $seconds s"
