#!/bin/bash
set -u
check=handoff-timing
tolerance_ps=5

result() {
  echo "OWN $check $1 $2"
  [ "$1" = PASS ]
  exit
}

cant_run() {
  result FAIL "can't run: $1"
}

# settings from the make target
for name in HANDOFF_DESIGN HANDOFF_NETLIST HANDOFF_FUNC_SDC HANDOFF_SHIFT_SDC HANDOFF_SS_SPEF HANDOFF_FF_SPEF \
            HANDOFF_SS_LIBS HANDOFF_FF_LIBS SIGNOFF_REPORT OWN_WORK; do
  [ -n "${!name:-}" ] || cant_run "$name is not set"
done
for file in $HANDOFF_NETLIST $HANDOFF_FUNC_SDC $HANDOFF_SHIFT_SDC $HANDOFF_SS_SPEF $HANDOFF_FF_SPEF \
            $HANDOFF_SS_LIBS $HANDOFF_FF_LIBS $SIGNOFF_REPORT; do
  [ -s "$file" ] || cant_run "no file $file"
done
threads=${HANDOFF_THREADS:-4}

# The SDC must stand alone, so a command, variable or absolute path of this
# machine fails it even where the file it names exists here.
for sdc in $HANDOFF_FUNC_SDC $HANDOFF_SHIFT_SDC; do
  if found=$(grep -nE '(^|[;[])[[:space:]]*(source|exec)[[:space:]]|auto_execok|env\(|-reference_pin|(^|[[:space:]{"])/[[:alpha:]]' "$sdc"); then
    result FAIL "not stand-alone: $sdc line ${found%%:*} holds '$(echo "${found#*:}" | cut -c1-60)'"
  fi
done

# sign-off's figures, in ps
signoff=$(python3 - "$SIGNOFF_REPORT" <<'EOF'
import json
import sys

figures = json.load(open(sys.argv[1]))["figures"]
for name in ("setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns"):
    print(name, "%.4f" % (float(figures[name]) * 1000.0))
EOF
) || cant_run "no slack figures in $SIGNOFF_REPORT"

# a bare session: sta alone on the path, an empty home
sta_command=$(command -v sta) || cant_run "no sta on PATH"
rm -rf "$OWN_WORK"
mkdir -p "$OWN_WORK/bin" "$OWN_WORK/home"
ln -s "$(readlink -f "$sta_command")" "$OWN_WORK/bin/sta"
bare_path=$(cd "$OWN_WORK/bin" && pwd -P):/usr/bin:/bin

# worst setup at the slow corner and worst hold at the fast one, in each mode
declare -A handoff
for mode in func shift; do
  sdc_name=HANDOFF_${mode^^}_SDC
  for corner in SS FF; do
    spef_name=HANDOFF_${corner}_SPEF
    libs_name=HANDOFF_${corner}_LIBS
    log=$OWN_WORK/${mode}_$corner.log
    env -i HOME="$OWN_WORK/home" PATH="$bare_path" \
      HANDOFF_DESIGN="$HANDOFF_DESIGN" HANDOFF_NETLIST="$HANDOFF_NETLIST" HANDOFF_SDC="${!sdc_name}" \
      HANDOFF_SPEF="${!spef_name}" HANDOFF_LIBS="${!libs_name}" \
      timeout 1200 sta -no_init -no_splash -exit -threads "$threads" scripts/handoff_timing.tcl > "$log" 2>&1
    status=$?
    if error=$(grep -m1 '^session error: ' "$log"); then
      result FAIL "$mode $corner session: ${error#session error: }"
    fi
    [ $status -eq 0 ] || cant_run "$mode $corner session ended with status $status, see $log"
    grep -q '^ *time 1ps$' "$log" || cant_run "$mode $corner session does not time in ps, see $log"
    if [ $corner = SS ]; then
      figure=setup_slack_${mode}_SS_ns
      slack=$(sed -n 's/^worst slack max //p' "$log")
    else
      figure=hold_slack_${mode}_FF_ns
      slack=$(sed -n 's/^worst slack min //p' "$log")
    fi
    [[ "$slack" =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || cant_run "no worst slack in $log"
    handoff[$figure]=$slack
    unconstrained=$(sed -nE 's/^Warning: There (is|are) ([0-9]+) unconstrained endpoints?\./\2/p' "$log")
    echo "$mode $corner: setup $(sed -n 's/^worst slack max //p' "$log") ps, hold $(sed -n 's/^worst slack min //p' "$log") ps," \
      "${unconstrained:-0} unconstrained endpoints"
    if [ "${unconstrained:-0}" -ne 0 ]; then
      result FAIL "$mode $corner leaves $unconstrained endpoints unconstrained, see $log"
    fi
  done
done

pairs=()
misses=()
while read -r figure slack; do
  label=$(echo "$figure" | sed -E 's/^(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns$/\1 \2 \3/')
  ours=${handoff[$figure]}
  pairs+=("$label $(printf '%.1f/%.1f' "$ours" "$slack")")
  gap=$(awk -v a="$ours" -v b="$slack" 'BEGIN { d = a - b; printf "%.1f", d < 0 ? -d : d }')
  if awk -v gap="$gap" -v limit="$tolerance_ps" 'BEGIN { exit !(gap > limit) }'; then
    misses+=("$label off by $gap ps")
  fi
done <<< "$signoff"

summary="$(IFS=,; echo "${pairs[*]}" | sed 's/,/, /g') ps (hand-off/sign-off)"
if [ ${#misses[@]} -gt 0 ]; then
  result FAIL "$(IFS=,; echo "${misses[*]}" | sed 's/,/, /g'), $tolerance_ps ps allowed: $summary"
fi
result PASS "within $tolerance_ps ps of sign-off: $summary"
