#!/bin/sh
# runs the top development testbench on the slot and gang RTL: SIM=verilator or poppy, START=zero or a seed
# for a random start state of the design
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/top
mkdir -p "$out"
cd "$root"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/koper_fma.json"))["files"]))')
models="model/koper_model_pkg.sv model/cells/ICGx1_ASAP7_75t_R.sv model/fakeregfile_128x64.sv"
start=${START:-zero}
log=$out/run_${SIM:-verilator}_$start.log
case ${SIM:-verilator} in
  verilator)
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      --top-module top_tb -Mdir "$out/dev" $models $files tests/unit/top/top_tb.sv -o top_tb > "$out/dev.build.log" 2>&1
    if [ "$start" = zero ]; then
      "$out/dev/top_tb" +real "$@" > "$log" 2>&1
    else
      "$out/dev/top_tb" +real +verilator+rand+reset+2 +verilator+seed+"$start" "$@" > "$log" 2>&1
    fi
    ;;
  poppy)
    if [ "$start" = zero ]; then
      poppy sim $models $files tests/unit/top/top_tb.sv --top top_tb --threads 4 +real "$@" > "$log" 2>&1
    else
      poppy sim $models $files tests/unit/top/top_tb.sv --top top_tb --threads 4 \
        --two-state=random:"$start" --two-state-module koper_fma +real "$@" > "$log" 2>&1
    fi
    ;;
esac
grep -E "^(MISS|TOP DEV)" "$log"
grep -q "TOP DEV PASS" "$log"
