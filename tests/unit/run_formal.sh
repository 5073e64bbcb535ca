#!/bin/sh
# formal checks of the engine's sequencer and pipeline control, built outside the checkout
# usage: run_formal.sh [check ...], with checks from: pipeline_last position seq_stop seq_last
# Every task of each check must end as its job expects: a prove task passes, a fault task, which checks a changed
# copy, fails, and a cover task reaches its cover statement.
set -e
here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-${TMPDIR:-/tmp}/ldpc_engine_formal}
checks=${*:-"pipeline_last position seq_stop seq_last"}
mkdir -p "$build"
cd "$here"

status=0
for check in $checks; do
  tasks=$(sed -n '/^\[tasks\]/,/^$/p' "$check.sby" | sed '1d')
  if [ -z "$tasks" ]; then
    echo "$check: no tasks in $check.sby"
    status=1
  fi
  for task in $tasks; do
    start=$(date +%s)
    if sby -f -d "$build/${check}_$task" "$check.sby" "$task" > "$build/${check}_$task.log" 2>&1; then
      result=ok
    else
      result=FAILED
      status=1
    fi
    echo "$check $task: $result in $(($(date +%s) - start)) s, $(grep -o 'DONE ([A-Z]*' "$build/${check}_$task.log" | tail -1 | cut -c7-)"
  done
done
exit $status
