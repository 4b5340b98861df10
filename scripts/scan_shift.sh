#!/bin/bash
# Scan shift simulation of one level's gate netlist through every chain
#
# usage: scripts/scan_shift.sh LEVEL DESIGN [PARTITION ...]
#   LEVEL      top module of the level (xbar_tile, xbar_sched, xbar_plane)
#   DESIGN     the level's database (.odb) or gate netlist (.v)
#   PARTITION  databases or netlists of the partitions that a top instantiates
# SCAN_WORK sets the work folder (default build/checks/scan_LEVEL).
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/scan_shift.sh LEVEL DESIGN [PARTITION ...]"
level=$1
shift
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
work=${SCAN_WORK:-build/checks/scan_$level}
timeout_s=${SCAN_TIMEOUT:-900}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
ram_model=tb/models/fakeregfile_32x46.sv

for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
for file in "$@" $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $ram_model tb/scan_shift_tb.sv; do
  [ -r "$file" ] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Gate netlists
netlists=()
for design in "$@"; do
  case $design in
    *.odb)
      netlist=$work/$(basename "$(dirname "$design")")_$(basename "$design" .odb).v
      DATABASE=$design NETLIST=$netlist openroad -no_splash -exit -threads 1 scripts/write_netlist.tcl \
        > "$netlist.log" 2>&1 || { tail -n 20 "$netlist.log"; fail "write_verilog failed on $design"; }
      [ -s "$netlist" ] || fail "no netlist written from $design"
      grep '^bad case:' "$netlist.log" || true
      netlists+=("$netlist")
      ;;
    *.v)
      netlists+=("$design")
      ;;
    *)
      fail "$design is neither a database (.odb) nor a netlist (.v)"
      ;;
  esac
done

# Chains from the netlist structure
SCAN_NETLISTS="${netlists[*]}" SCAN_TOP=$level SCAN_WORK=$work \
  openroad -no_splash -exit -threads 1 scripts/scan_trace.tcl > "$work/trace.log" 2>&1 || true
grep '^scan_trace:' "$work/trace.log" || true
grep -q '^scan_trace: .* scan flops on .* chains$' "$work/trace.log" || fail "chains could not be traced (see $work/trace.log)"
[ -s "$work/scan_chains.svh" ] && [ -s "$work/scan_dut.svh" ] || fail "trace wrote no chain table"

# Cell models
#
# The kit's Verilog models are installed for RVT alone. The LVT and SLVT cells have the same
# functions, so the models are copied under their names. Flop and latch outputs get 10 ps of
# delay, because the models have none, and a flop clocked some events later behind a clock gate
# or a deeper clock buffer must not capture its neighbour's new value.
models=$work/cells
mkdir -p "$models"
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$models/cells_R.v"
for group in AO INVBUF OA SIMPLE; do
  cat $kit/asap7sc7p5t_${group}_RVT_TT_201020.v >> "$models/cells_R.v"
done
grep -q 'buf #(0.01) (QN, int_fwire_IQN)' "$models/cells_R.v" || fail "flop models not as expected in $kit"
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$models/cells_R.v" > "$models/cells_$vt.v"
done

# Compile. iverilog's exit status is its error count, which wraps at 256, so the log is read too.
status=0
iverilog -g2012 -I "$work" -o "$work/scan_shift.vvp" tb/scan_shift_tb.sv "${netlists[@]}" \
  "$models"/cells_{R,L,SL}.v $ram_model > "$work/compile.log" 2>&1 || status=$?
if [ $status -ne 0 ] || grep -q ': error:' "$work/compile.log" || [ ! -s "$work/scan_shift.vvp" ]; then
  grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | head -n 20
  fail "iverilog failed"
fi

# Shift
status=0
timeout "$timeout_s" vvp -n "$work/scan_shift.vvp" > "$work/simulation.log" 2>&1 || status=$?
grep -E '^(chain [0-9]+:|shift simulation:)' "$work/simulation.log" || true
[ $status -eq 0 ] || fail "vvp ended with status $status (124 is the ${timeout_s} s time-out)"
chains=$(grep -c "^scan_trace: chain " "$work/trace.log" || true)
grep -q "^shift simulation: $chains of $chains chains passed" "$work/simulation.log" || fail "not every chain passed"
echo "scan_shift: $level, $chains chains in $((SECONDS - start)) s"
echo "SCAN SHIFT PASS"
