#!/bin/bash
# Stepping B's change 1 on the RTL: the plane's bench with the grant enable held low in the
# cycle of every PORT_ENABLE write and the next. GRANT_GATE=0 runs without the gate, which
# must fail, since heads then reach a port after it is disabled.
set -euo pipefail

work=${GRANT_GATE_WORK:-build/checks/grant_gate}
gate=${GRANT_GATE:-1}
runs=${GRANT_GATE_RUNS:-"drain config port_enable reset reenable_drain"}
mkdir -p "$work"
export TMPDIR=/tmp

# Bench build
rtl=$(python3 -c 'import json,glob; d=json.load(open("designs/xbar_plane.json")); print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))')
printf '`timescale 1ns/1ps\n`include "%s/tb/models/fakeregfile_32x46.sv"\n' "$PWD" > "$work/models.sv"
if [ ! -x "$work/obj/bench" ]; then
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
    --top-module xbar_grant_gate_tb -o bench --x-initial unique --x-assign unique \
    -Itb -Irtl "$work/models.sv" tb/models/ICGx1_ASAP7_75t_R.sv $rtl tb/xbar_tb_pkg.sv tb/xbar_tb.sv tb/xbar_grant_gate_tb.sv \
    > "$work/build.log" 2>&1 || { grep -E '%Error' "$work/build.log" | head -20; exit 1; }
  make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/make.log" 2>&1 \
    || { tail -20 "$work/make.log"; exit 1; }
fi

# Runs
failed=0
for run in $runs; do
  log="$work/gate${gate}_$run.log"
  timeout 300 "$work/obj/bench" +verilator+seed+1 +test="$run" +period_ns=1.176 +grant_gate="$gate" \
    > "$log" 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  echo "$run: ${result:-no result}"
  if [ "$result" != "BENCH PASS" ]; then
    failed=1
  fi
done
exit $failed
