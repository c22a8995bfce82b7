#!/bin/sh
# Compiled bench build: FOLDER TOP FILES...
# Same language options as the sign-off bench build, one simulation thread.

folder=$1
top=$2
shift 2
rm -rf "$folder"
mkdir -p "$folder"
exec poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --cc --main --exe --build -j 4 --Mdir "$folder" --prefix Vbench --top-module "$top" -o bench \
    -Itests/cases -Itb "$@"
