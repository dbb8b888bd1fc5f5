#!/bin/sh
# runs the top development testbench on the slot and gang RTL: SIM=verilator or fourstate (the four-state simulator of tools/tools.mk), START=zero or a seed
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
  fourstate)
    # the simulator's command lines come from tools/tools.mk
    show() {
      make -s --no-print-directory -f tools/tools.mk -f - THREADS=4 SEED="$start" RANDOM_MODULE=koper_fma show VARIABLE="$1" <<'END'
show:
	@echo $($(VARIABLE))
END
    }
    if [ "$start" = zero ]; then
      $(show RTL_SIM) $models $files tests/unit/top/top_tb.sv --top top_tb +real "$@" > "$log" 2>&1
    else
      $(show RTL_SIM_RANDOM) $models $files tests/unit/top/top_tb.sv --top top_tb +real "$@" > "$log" 2>&1
    fi
    ;;
esac
grep -E "^(MISS|TOP DEV)" "$log"
grep -q "TOP DEV PASS" "$log"
