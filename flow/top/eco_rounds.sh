#!/usr/bin/env bash
# Top timing ECO rounds
set -euo pipefail

usage="usage: eco_rounds.sh ROUNDS -- OPENROAD_COMMAND... (OUT_DIR and FLOW_DIR in the environment)"
rounds=${1:?$usage}
shift
[[ ${1:-} == -- ]] || { echo "$usage" >&2; exit 2; }
shift
(( $# )) || { echo "$usage" >&2; exit 2; }
out=${OUT_DIR:?}

figure() {
  local value
  value=$(awk -v key="$2" '$1 == key { print $2 }' "$1")
  [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { echo "eco: no $2 in $1" >&2; exit 1; }
  echo "$value"
}

# One round, in the phases of eco.tcl
# Each phase is a session of its own: the detailed router runs once a session. Round 1 repairs
# by threshold swaps alone, which leave every wire in place, so it has no route phase. Later
# rounds resize, buffer and route. A route phase that stops on a pin without an access point
# (status 3) has torn up that pin's net, and the next route phase starts again. A round has at
# most max_attempts route phases, and at most two clean-ups of the markers that a route leaves,
# each followed by a route phase. A clean-up runs on any marker, not only on markers above the
# routing stage's count, because sign-off takes none: T26's second round kept a short that it
# never cleaned up, since it left as many markers as the routing stage. A route that leaves more than ten times the routing stage's markers and 100 more
# gets no clean-up, and the round ends there: T19's first routed round left 3,281 markers, and
# a global reroute of the 1,859 nets that they named, followed by thirty router passes, left
# 3,281.
max_attempts=8
route_markers=$(figure "$out/route_report.txt" drc_markers)
run_round() {
  local round=$1 odb=$2 spef=$3 drc=$4 attempt=0 cleanup=0 status markers
  shift 4
  local phase_env=(ROUND="$round" IN_ODB="$odb" IN_SPEF="$spef" ROUTE_REPORT="$out/route_report.txt" IN_DRC="$drc")
  if (( round == 1 )); then
    env "${phase_env[@]}" PHASE=swap "$@" || { echo "eco: round $round, swap phase FAILED" >&2; return 1; }
    env "${phase_env[@]}" PHASE=finish "$@" || { echo "eco: round $round, finish phase FAILED" >&2; return 1; }
    return 0
  fi
  env "${phase_env[@]}" PHASE=repair "$@" || { echo "eco: round $round, repair phase FAILED" >&2; return 1; }
  while :; do
    attempt=$(( attempt + 1 ))
    if (( attempt > max_attempts )); then echo "eco: round $round, no route after $max_attempts attempts" >&2; return 1; fi
    status=0
    env "${phase_env[@]}" PHASE=route ATTEMPT=$attempt "$@" || status=$?
    if (( status == 3 )); then echo "eco: round $round, route attempt $attempt stopped on a pin without access"; continue; fi
    (( status == 0 )) || { echo "eco: round $round, route phase FAILED ($status)" >&2; return 1; }
    markers=$(figure "$out/eco_round${round}_figures_route.txt" markers)
    if (( markers > 10 * route_markers + 100 )); then
      echo "eco: round $round, $markers router markers against the routing stage's $route_markers, no clean-up" >&2
      return 1
    fi
    if (( markers > 0 && cleanup < 2 )); then
      cleanup=$(( cleanup + 1 ))
      status=0
      env "${phase_env[@]}" PHASE=cleanup CLEANUP=$cleanup "$@" || status=$?
      if (( status == 4 )); then break; fi
      (( status == 0 )) || { echo "eco: round $round, clean-up $cleanup FAILED ($status)" >&2; return 1; }
      continue
    fi
    break
  done
  env "${phase_env[@]}" PHASE=finish "$@" || { echo "eco: round $round, finish phase FAILED" >&2; return 1; }
}

# Run the rounds
# A round starts from the last round that was kept.
odb=$out/route.odb
spef=$out/route.spef
drc=$out/route_drc.rpt
kept=0
kept_wns=""
summary=$out/eco_rounds.txt
kept_goal=""
kept_slew=""
echo "round  start_ss  estimate_ss  extracted_ss  extracted_tns_ss  inputs_ss  markers  slew_pins  kept" > "$summary"

# A round that ended in an earlier run of the same stage is taken as it stands
# stage.sh gives the hash of the stage's inputs and command (STAGE_HASH). A round's key is that
# hash, written when the round has ended; the rounds run from the same inputs in the same order,
# so a round with the stage's key and all its files is the one that this run would make. A run
# cut short (a session's end) then starts again at the round that it was in.
round_files() {
  local r=$1
  echo "$out/eco_round${r}.odb" "$out/eco_round${r}.spef" "$out/eco_round${r}_drc.rpt" \
    "$out/eco_round${r}_figures.txt" "$out/eco_round${r}_report.txt"
}
round_done() {
  local r=$1 file
  [[ -n ${STAGE_HASH:-} && -f $out/eco_round${r}.key && $(cat "$out/eco_round${r}.key") == "$STAGE_HASH" ]] || return 1
  for file in $(round_files "$r"); do [[ -f $file ]] || return 1; done
}
for (( round = 1; round <= rounds; round++ )); do
  echo "eco: round $round of $rounds from $odb"
  if round_done "$round"; then
    echo "eco: round $round ended in an earlier run of this stage with the same inputs, taken as it stands"
  else
  rm -f "$out/eco_round${round}.key" "$out/eco_round${round}.odb" "$out/eco_round${round}_figures.txt" \
    "$out/eco_round${round}_figures_route.txt"
  if ! run_round "$round" "$odb" "$spef" "$drc" "$@"; then
    if (( round == 1 )); then echo "eco: round 1 FAILED" >&2; exit 1; fi
    echo "eco: round $round FAILED, keeping round $kept (0 is the routing stage's database)"
    printf '%-6s %-9s %-12s %-13s %-17s %-10s %-8s %-10s %s\n' "$round" - - - - - - - "no, the round failed" >> "$summary"
    break
  fi
  # The round's own files stay as the kept database's input: the finish phase renamed the routed
  # database, and a round that stopped in a phase has no figures
  [[ -n ${STAGE_HASH:-} ]] && echo "$STAGE_HASH" > "$out/eco_round${round}.key"
  fi
  figures=$out/eco_round${round}_figures.txt
  estimate=$(figure "$figures" estimate_setup_wns_ss)
  extracted=$(figure "$figures" extracted_setup_wns_ss)
  tns=$(figure "$figures" extracted_setup_tns_ss)
  markers=$(figure "$figures" markers)
  route_markers=$(figure "$figures" route_markers)
  start=${kept_wns:-$(awk '$1 == "setup" && $2 == "WNS" && $4 == "SS" { print $5; exit }' "$out/eco_round${round}_report.txt")}
  inputs=$(figure "$figures" extracted_inputs_ss)
  inputs_start=$(figure "$figures" start_inputs_ss)
  margin=$(figure "$figures" inputs_margin)
  slew=$(figure "$figures" extracted_slew_pins_ss)
  start_slew=${kept_slew:-$(figure "$figures" start_slew_pins_ss)}

  # The round's goal: setup met at SS and the paths into the partition pins at their margin
  # The goal figure is the lower of the SS setup slack and the partition pins' slack less the
  # margin, so a round that only gains at the partition pins is kept too.
  goal=$(awk -v w="$extracted" -v i="$inputs" -v m="$margin" 'BEGIN { g = i - m; printf "%.1f", w < g ? w : g }')
  start_goal=${kept_goal:-$(awk -v w="$start" -v i="$inputs_start" -v m="$margin" 'BEGIN { g = i - m; printf "%.1f", w < g ? w : g }')}

  # Keep a round that gains, and stop on a small gain, a met target or a wrong estimate
  # The pins over the slew limit at SS count too (design review L23): a round is kept when it
  # gains setup with no more slew pins, or has fewer slew pins with setup no worse (or met).
  gain=$(awk -v a="$goal" -v b="$start_goal" 'BEGIN { printf "%.1f", a - b }')
  error=$(awk -v a="$estimate" -v b="$extracted" 'BEGIN { d = a - b; printf "%.1f", d < 0 ? -d : d }')
  setup_better=$(awk -v g="$gain" 'BEGIN { print (g > 0) ? 1 : 0 }')
  setup_kept=$(awk -v g="$gain" -v a="$goal" 'BEGIN { print (g >= 0 || a >= 0) ? 1 : 0 }')
  # A round that leaves more router markers than the routing stage is not kept, whatever it gains
  if (( markers > route_markers )); then
    verdict="no, $markers router markers against the routing stage's $route_markers"
  elif (( (setup_better && slew <= start_slew) || (slew < start_slew && setup_kept) )); then
    kept=$round
    kept_wns=$extracted
    kept_goal=$goal
    kept_slew=$slew
    odb=$out/eco_round${round}.odb
    spef=$out/eco_round${round}.spef
    drc=$out/eco_round${round}_drc.rpt
    verdict=yes
  elif (( slew > start_slew )); then
    verdict="no, $slew slew pins against $start_slew"
  else
    verdict="no, it lost ${gain#-} ps"
  fi
  printf '%-6s %-9s %-12s %-13s %-17s %-10s %-8s %-10s %s\n' "$round" "$start" "$estimate" "$extracted" "$tns" "$inputs" "$markers" "$slew" "$verdict" >> "$summary"
  echo "eco: round $round estimated $estimate ps and extracted $extracted ps at SS, $inputs ps into the partition pins against a margin of $margin ps, $slew slew pins at SS against $start_slew (goal gain $gain ps, estimate off by $error ps)"
  if (( markers > route_markers )); then echo "eco: round $round left $markers router markers, stopping"; break; fi
  if [[ $verdict != yes ]]; then echo "eco: round $round was not kept, stopping"; break; fi
  if awk -v g="$goal" 'BEGIN { exit !(g >= 0) }' && (( slew == 0 )); then
    echo "eco: setup met at SS, the partition pins' margin met and no slew pin over the limit"; break
  fi
  if awk -v e="$error" 'BEGIN { exit !(e > 15) }'; then echo "eco: the estimate is $error ps off the extraction, stopping"; break; fi
  if awk -v g="$gain" 'BEGIN { exit !(g < 5) }' && (( slew >= start_slew )); then
    echo "eco: the round gained under 5 ps and no slew pin, stopping"; break
  fi
done

# Hand on the kept round
# With no round kept, the routing stage's database goes on unchanged.
if (( kept == 0 )); then
  cp "$out/route.odb" "$out/eco.odb"
  cp "$out/route.spef" "$out/eco.spef"
  { echo "rob_top timing ECO rounds, none kept"; echo; cat "$summary"; } > "$out/eco_report.txt"
else
  cp "$out/eco_round${kept}.odb" "$out/eco.odb"
  cp "$out/eco_round${kept}.spef" "$out/eco.spef"
  { echo "rob_top timing ECO rounds, round $kept kept"; echo; cat "$summary"; echo; cat "$out/eco_round${kept}_report.txt"; } \
    > "$out/eco_report.txt"
fi
cat "$out/eco_report.txt"
