#!/bin/sh
# builds the gang testbench for one BOOTH_K and runs one generated vector file
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/gang
mkdir -p "$out"
cd "$root"
booth=${BOOTH_K:-}
name=sim${booth:+_$booth}
generics=${booth:+-GTB_BOOTH_K=56\'h$booth}
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module gang_tb \
  -Mdir "$out/$name" $generics \
  rtl/fma_slot_pkg.sv rtl/clock_gate.sv model/cells/ICGx1_ASAP7_75t_R.sv rtl/gang_*.sv \
  tests/unit/gang/gang_slot_model.sv tests/unit/gang/gang_tb.sv > "$out/$name.build.log"
seed=${SEED:-1}
count=${COUNT:-20000}
python3 tests/unit/gang/gang_vectors.py --count "$count" --seed "$seed" --out "$out/vectors_$seed.hex"
"$out/$name/Vgang_tb" +vectors="$out/vectors_$seed.hex" +count="$count" +gap="${GAP:-3}" +reset_at="${RESET_AT:--1}" +scan="${SCAN:-0}" \
  +verilator+seed+"$seed"
