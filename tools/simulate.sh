#!/bin/bash
set -euo pipefail
top=$1
file_list=$2
shift 2

exec poppy sim --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --timescale 1ns/1ps -nospecify \
  --top "$top" -f "$file_list" "$@"
