#!/bin/sh
# Four-state simulation hook: FILELIST TOP SEED [PLUSARGS...]
# Cell models run without their timing, from X.

files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify --threads 4 "+seed=$seed" "$@"
