#!/usr/bin/env bash
# Top clock ECO: the phases of clock_eco.tcl, and whether its result is kept
set -euo pipefail

usage="usage: clock_eco.sh OPENROAD_COMMAND... (OUT_DIR, IN_ODB and IN_SPEF in the environment)"
(( $# )) || { echo "$usage" >&2; exit 2; }
out=${OUT_DIR:?}
in_odb=${IN_ODB:?}
in_spef=${IN_SPEF:?}
prefix=$out/clock_eco
report=${prefix}_report.txt
rm -f "$prefix.odb" "$prefix.spef" "$report" "${prefix}_figures.txt" "${prefix}_markers.txt" \
  "${prefix}_groute.odb" "${prefix}_routed.odb" "${prefix}_drc.rpt" "${prefix}"_drc_before_cleanup*.rpt

figure() {
  local value
  value=$(awk -v key="$2" '$1 == key { print $2 }' "$1")
  [[ $value =~ ^[-+]?[0-9]+(\.[0-9]+)?$ ]] || { echo "clock_eco: no $2 in $1" >&2; exit 1; }
  echo "$value"
}

# Hand on the input unchanged, with the reason
keep_input() {
  cp "$in_odb" "$prefix.odb"
  cp "$in_spef" "$prefix.spef"
  { echo "rob_top clock ECO: not kept, $1; the timing ECO's database goes on unchanged"; echo;
    [[ -f ${prefix}_start.txt ]] && cat "${prefix}_start.txt"; } > "$report"
  cat "$report"
}

# A detailed route, then at most two clean-ups of its markers, each followed by a route
route_and_clean() {
  local cleanup=0 status markers
  while :; do
    env PHASE=route "$@" || return 1
    markers=$(figure "${prefix}_markers.txt" markers)
    (( markers > 0 && cleanup < 2 )) || return 0
    cleanup=$(( cleanup + 1 ))
    status=0
    env PHASE=cleanup CLEANUP=$cleanup "$@" || status=$?
    (( status == 4 )) && return 0
    (( status == 0 )) || return 1
  done
}

status=0
env PHASE=plan "$@" || status=$?
if (( status == 6 )); then keep_input "no register's clock path has a detoured net"; exit 0; fi
(( status == 0 )) || { echo "clock_eco: plan phase FAILED" >&2; exit 1; }
route_and_clean "$@" || { keep_input "the route phase failed"; exit 0; }
status=0
env PHASE=extract "$@" || status=$?
hold_repaired=no
if (( status == 5 )); then
  env PHASE=hold "$@" || { keep_input "the hold phase failed"; exit 0; }
  route_and_clean "$@" || { keep_input "the route after the hold repair failed"; exit 0; }
  env PHASE=extract NO_HOLD=1 "$@" || { keep_input "the extraction after the hold repair failed"; exit 0; }
  hold_repaired=yes
elif (( status != 0 )); then
  keep_input "the extract phase failed"; exit 0
fi

# Keep the result when it leaves no marker, no more registers off the mean than the input, setup at
# SS met or no worse, and hold at both corners met or no worse
figures=${prefix}_figures.txt
start=${prefix}_start.txt
verdict=$(awk -v m="$(figure "$figures" markers)" \
  -v late="$(figure "$figures" late_registers)" -v early="$(figure "$figures" early_registers)" \
  -v late0="$(figure "$start" start_late_registers)" -v early0="$(figure "$start" start_early_registers)" \
  -v s="$(figure "$figures" setup_SS_ps)" -v s0="$(figure "$start" start_setup_SS_ps)" \
  -v hs="$(figure "$figures" hold_SS_ps)" -v hs0="$(figure "$start" start_hold_SS_ps)" \
  -v hf="$(figure "$figures" hold_FF_ps)" -v hf0="$(figure "$start" start_hold_FF_ps)" 'BEGIN {
    if (m > 0) { print m " router markers"; exit }
    if (late + early > late0 + early0) { print late + early " registers off the mean against " late0 + early0; exit }
    if (s < 0 && s < s0) { print "setup at SS " s " ps against " s0; exit }
    if (hs < 0 && hs < hs0) { print "hold at SS " hs " ps against " hs0; exit }
    if (hf < 0 && hf < hf0) { print "hold at FF " hf " ps against " hf0; exit }
    print "kept" }')
if [[ $verdict != kept ]]; then keep_input "$verdict"; exit 0; fi
cp "${prefix}_routed.odb" "$prefix.odb"
{ echo "rob_top clock ECO: kept (hold repaired: $hold_repaired)"; echo;
  cat "${prefix}_nets.txt"; echo; cat "$start"; echo; cat "$figures"; } > "$report"
cat "$report"
