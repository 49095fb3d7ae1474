#!/bin/bash
# usage: activity.sh TOP FILE_LIST ACTIVITY_FILE SCOPE FROM_TICKS UNTIL_TICKS [PLUSARG...]
# With ACTIVITY_FILE given as -, the same run without activity and without a time limit.
set -euo pipefail
top=$1
file_list=$2
activity=$3
scope=$4
from=$5
until=$6
shift 6

# Flops start at 0: from an unknown start the netlist keeps some outputs unknown after reset in four states.
options=(-initreg 0)
if [ "$activity" != - ]; then
  options+=(--activity "$activity" --activity-scope "$scope" --activity-from "$from" -timeout "$until")
fi
exec "$(dirname "$0")/simulate.sh" "$top" "$file_list" "${options[@]}" "$@"
