#!/usr/bin/env bash
# Top hold margin at the partition input pins in shift: the phases of input_hold.tcl and of
# clock_eco.tcl in the stage's own folder, and whether the result is kept
set -euo pipefail

usage="usage: input_hold.sh OPENROAD_COMMAND... (OUT_DIR, IN_ODB, IN_SPEF, SDC and SHIFT_SDC in the environment)"
(( $# )) || { echo "$usage" >&2; exit 2; }
out=${OUT_DIR:?}
in_odb=${IN_ODB:?}
in_spef=${IN_SPEF:?}
shift_sdc=${SHIFT_SDC:?}
flow=${FLOW_DIR:?}
mkdir -p "$out"
prefix=$out/clock_eco
result=$out/input_hold
report=${result}_report.txt
rm -f "$result.odb" "$result.spef" "$report" "$prefix".* "${prefix}"_*

figure() {
  local value
  value=$(awk -v key="$2" '$1 == key { print $2 }' "$1")
  [[ $value =~ ^[-+]?[0-9]+(\.[0-9]+)?$ ]] || { echo "input_hold: no $2 in $1" >&2; exit 1; }
  echo "$value"
}

keep_input() {
  cp "$in_odb" "$result.odb"
  cp "$in_spef" "$result.spef"
  { echo "rob_top input hold repair: not kept, $1; the clock ECO's database goes on unchanged"; echo;
    [[ -f ${prefix}_start.txt ]] && cat "${prefix}_start.txt"; } > "$report"
  cat "$report"
}

route_and_clean() {
  local cleanup=0 status markers
  while :; do
    env PHASE=route "$@" "$flow/top/clock_eco.tcl" || return 1
    markers=$(figure "${prefix}_markers.txt" markers)
    (( markers > 0 && cleanup < 2 )) || return 0
    cleanup=$(( cleanup + 1 ))
    status=0
    env PHASE=cleanup CLEANUP=$cleanup "$@" "$flow/top/clock_eco.tcl" || status=$?
    (( status == 4 )) && return 0
    (( status == 0 )) || return 1
  done
}

status=0
env PHASE=repair SDC="$shift_sdc" "$@" "$flow/top/input_hold.tcl" || status=$?
if (( status == 6 )); then keep_input "no partition input pin is under the margin"; exit 0; fi
(( status == 0 )) || { echo "input_hold: repair phase FAILED" >&2; exit 1; }
route_and_clean "$@" || { keep_input "the route phase failed"; exit 0; }
env PHASE=extract NO_HOLD=1 "$@" "$flow/top/clock_eco.tcl" || { keep_input "the extract phase failed"; exit 0; }
env PHASE=check SDC="$shift_sdc" "$@" "$flow/top/input_hold.tcl" || { keep_input "the shift check failed"; exit 0; }

# Keep the result when it leaves no marker, setup and hold met in func at both corners, and the
# partition input pins' hold in shift at FF better than before
figures=${prefix}_figures.txt
verdict=$(awk -v m="$(figure "$figures" markers)" \
  -v s="$(figure "$figures" setup_SS_ps)" -v hs="$(figure "$figures" hold_SS_ps)" -v hf="$(figure "$figures" hold_FF_ps)" \
  -v late="$(figure "$figures" late_registers)" -v early="$(figure "$figures" early_registers)" \
  -v i="$(figure "${prefix}_shift.txt" inputs_hold_FF_ps)" -v i0="$(figure "${prefix}_start.txt" start_inputs_hold_FF_ps)" \
  -v sh="$(figure "${prefix}_shift.txt" shift_hold_FF_ps)" 'BEGIN {
    if (m > 0) { print m " router markers"; exit }
    if (late + early > 0) { print late + early " registers off the mean clock arrival"; exit }
    if (s < 0) { print "setup at SS " s " ps in func"; exit }
    if (hs < 0 || hf < 0) { print "hold " hs " ps at SS and " hf " ps at FF in func"; exit }
    if (sh < 0) { print "hold in shift at FF " sh " ps"; exit }
    if (i <= i0) { print "the partition input pins at " i " ps in shift at FF against " i0; exit }
    print "kept" }')
if [[ $verdict != kept ]]; then keep_input "$verdict"; exit 0; fi
cp "${prefix}_routed.odb" "$result.odb"
cp "$prefix.spef" "$result.spef"
{ echo "rob_top input hold repair: kept"; echo; cat "${prefix}_start.txt"; echo; cat "${prefix}_shift.txt"; echo;
  echo "func:"; cat "$figures"; } > "$report"
cat "$report"
