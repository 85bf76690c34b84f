#!/usr/bin/env bash
# runs each make target as one step, prints its verdict, and fails if any step failed
set -uo pipefail

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
rm -f "$LOG_DIR"/*.log "$LOG_DIR"/*.time

# plan from make ci-plan
CI_JOBS=1
declare -A AFTER OLD STATE START
steps=("$@")
known=()
while IFS='|' read -r name after old; do
  [ -n "$name" ] || continue
  if [ "$name" = CI_JOBS ]; then CI_JOBS=$after; continue; fi
  AFTER[$name]=$after
  OLD[$name]=$old
  known+=("$name")
done < <(make -s --no-print-directory ci-plan 2>/dev/null)

is_step() { local s; for s in "${steps[@]}"; do [ "$s" = "$1" ] && return 0; done; return 1; }

# steps and the preparations they wait for
# A step missing from the plan runs alone after the others, without -o.
work=()
late=()
for step in "${steps[@]}"; do
  if [ -n "${AFTER[$step]+set}" ]; then
    for need in ${AFTER[$step]}; do
      if ! is_step "$need" && [ -n "${AFTER[$need]+set}" ]; then
        case " ${work[*]} " in *" $need "*) ;; *) work+=("$need") ;; esac
      fi
    done
    work+=("$step")
  else
    late+=("$step")
  fi
done
for item in "${work[@]}"; do STATE[$item]=waiting; done

passed=0
failed=0
failures=()
started=$(date +%s)

report() {  # name verdict seconds
  local name=$1 verdict=$2 seconds=$3 measured
  measured=$(cat "$LOG_DIR/$name.time" 2>/dev/null)
  if is_step "$name"; then
    echo "=== $name"
    cat "$LOG_DIR/$name.log"
    echo "=== $name $verdict in $seconds s"
    [ -n "$measured" ] && echo "    $name: $measured"
    if [ "$verdict" = passed ]; then passed=$((passed + 1)); else failed=$((failed + 1)); failures+=("$name"); fi
  else
    echo "--- preparation $name $verdict in $seconds s${measured:+ ($measured)}"
    [ "$verdict" = passed ] || tail -n 40 "$LOG_DIR/$name.log"
  fi
}

launch() {  # name
  local name=$1 flags=() file
  for file in ${OLD[$name]}; do flags+=(-o "$file"); done
  START[$name]=$(date +%s)
  STATE[$name]=running
  echo "--- $name started at $(( START[$name] - started )) s${flags:+ (taken as built: ${OLD[$name]})}"
  ( exec python3 scripts/measure.py "$LOG_DIR/$name.time" -- \
      make --no-print-directory "${flags[@]}" "$name" > "$LOG_DIR/$name.log" 2>&1 ) &
  PIDS[$!]=$name
}

declare -A PIDS
while :; do
  # a failed prerequisite sends the step to the end
  for item in "${work[@]}"; do
    [ "${STATE[$item]}" = waiting ] || continue
    for need in ${AFTER[$item]}; do
      is_step "$need" || [ -n "${STATE[$need]+set}" ] || continue
      case "${STATE[$need]:-late}" in
        failed|late) STATE[$item]=late; is_step "$item" && late+=("$item"); break ;;
      esac
    done
  done

  # start what is ready
  running=0
  for item in "${work[@]}"; do [ "${STATE[$item]}" = running ] && running=$((running + 1)); done
  for item in "${work[@]}"; do
    [ "$running" -lt "$CI_JOBS" ] || break
    [ "${STATE[$item]}" = waiting ] || continue
    ready=1
    for need in ${AFTER[$item]}; do
      is_step "$need" || [ -n "${STATE[$need]+set}" ] || continue
      [ "${STATE[$need]:-late}" = passed ] || { ready=0; break; }
    done
    [ "$ready" = 1 ] || continue
    launch "$item"
    running=$((running + 1))
  done
  [ "$running" -gt 0 ] || break

  wait -n -p done_pid
  code=$?
  name=${PIDS[$done_pid]}
  unset "PIDS[$done_pid]"
  if [ "$code" = 0 ]; then STATE[$name]=passed; else STATE[$name]=failed; fi
  report "$name" "${STATE[$name]}" $(( $(date +%s) - START[$name] ))
done

# late steps, one at a time
for step in "${steps[@]}"; do
  case " ${late[*]} " in *" $step "*) ;; *) continue ;; esac
  START[$step]=$(date +%s)
  echo "--- $step runs alone, after the others"
  if python3 scripts/measure.py "$LOG_DIR/$step.time" -- make --no-print-directory "$step" > "$LOG_DIR/$step.log" 2>&1; then
    verdict=passed
  else
    verdict=failed
  fi
  report "$step" "$verdict" $(( $(date +%s) - START[$step] ))
done

echo "ci wall time $(( $(date +%s) - started )) s, at most $CI_JOBS steps at once"
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ $((passed + failed)) -eq ${#steps[@]} ]
