#!/bin/bash
# Four-state reset simulation of the RTL in Icarus: no control output unknown after reset
#
# usage: scripts/reset_x.sh [LEVEL ...]   (default: xbar_plane xbar_tile xbar_sched)
# RESET_PATCHES lists patches that are applied to a copy of rtl/ first (the bad cases).
# RESET_WORK sets the work folder (default build/checks/reset_x).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "reset_x: $*"
  echo "RESET X FAIL"
  exit 1
}

levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(xbar_plane xbar_tile xbar_sched)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${RESET_WORK:-build/checks/reset_x}
timeout_s=${RESET_TIMEOUT:-300}
kit_seq=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ram_model=tb/models/fakeregfile_32x46.sv

for tool in iverilog vvp tclsh patch timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
for file in $kit_seq $ram_model tb/reset_x_tb.sv scripts/reset_x_ports.tcl; do
  [ -r "$file" ] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work/src"

# RTL, patched in a copy for a bad case
cp -r rtl "$work/src/rtl"
for patch_file in ${RESET_PATCHES:-}; do
  [ -r "$patch_file" ] || fail "no $patch_file"
  patch -s -p1 -d "$work/src" < "$patch_file" || fail "$patch_file does not apply to rtl/"
  echo "reset_x: applied $patch_file"
done

failed=0
for level in "${levels[@]}"; do
  start=$SECONDS
  dir=$work/$level
  mkdir -p "$dir"
  source_file=$work/src/rtl/$level.sv
  [ -r "$source_file" ] || fail "no RTL of $level"

  # Straps of tile 0, which holds the configuration port. The top synchronizes its reset
  # in two stages before the partitions see it.
  straps=()
  sync_cycles=0
  case $level in
    xbar_tile) straps=("tile_id=2'd0" "cfg_divert=1'b1") ;;
    xbar_plane) sync_cycles=2 ;;
  esac

  tclsh scripts/reset_x_ports.tcl "$source_file" "$level" "$dir/reset_x_ports.svh" "${straps[@]}" \
    > "$dir/ports.log" 2>&1 || { cat "$dir/ports.log"; fail "$level: no port list"; }
  sed 's/^reset_x_ports: /reset_x: /' "$dir/ports.log"

  # Compile. The kit's flop and clock gate models serve the clock gate cell in the RTL.
  # iverilog's exit status is its error count, which wraps at 256, so the log is read too.
  status=0
  iverilog -g2012 -s reset_x_tb -P reset_x_tb.SYNC_CYCLES=$sync_cycles -I "$dir" \
    -o "$dir/reset_x.vvp" tb/reset_x_tb.sv "$work"/src/rtl/*.sv $ram_model $kit_seq \
    > "$dir/compile.log" 2>&1 || status=$?
  if [ $status -ne 0 ] || grep -q ': error:' "$dir/compile.log" || [ ! -s "$dir/reset_x.vvp" ]; then
    echo "reset_x: $level: Icarus cannot compile the RTL:"
    grep -E ': error:' "$dir/compile.log" | sed "s#^$work/src/##" | sort | uniq -c | sed 's/^/    /'
    echo "reset_x: $level: FAIL (compile)"
    failed=$((failed + 1))
    continue
  fi

  # Simulate
  status=0
  timeout "$timeout_s" vvp -n "$dir/reset_x.vvp" > "$dir/simulation.log" 2>&1 || status=$?
  grep -E ': unknown in [0-9]+ of' "$dir/simulation.log" | sed 's/^/    /'
  if [ $status -eq 0 ] && grep -q '^RESET X PASS' "$dir/simulation.log"; then
    echo "reset_x: $level: $(grep '^RESET X PASS' "$dir/simulation.log" | sed 's/^RESET X PASS: //'): PASS ($((SECONDS - start)) s)"
  else
    verdict=$(grep '^RESET X FAIL' "$dir/simulation.log" | sed 's/^RESET X FAIL: //')
    [ $status -eq 0 ] || verdict="vvp ended with status $status (124 is the ${timeout_s} s time-out)"
    echo "reset_x: $level: ${verdict:-no verdict}: FAIL"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || fail "$failed of ${#levels[@]} levels failed"
echo "RESET X PASS"
