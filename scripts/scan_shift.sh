#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--netlist FILE] [--build DIR]
set -u

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
netlist=build/flow/6_final.v
build=build/scan_shift

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "FAIL scan shift: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

start=$(date +%s)

# inputs
for tool in iverilog vvp tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$(ls $stdcell/asap7sc7p5t_*.v 2> /dev/null)
[ $(echo $cells | wc -w) -eq 5 ] || fail "ASAP7 cell models not found in $stdcell"
srams="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv"
bench=tests/scan_shift_tb.sv
scan_cells=tests/scan_shift_cells.v
for file in $srams $bench $scan_cells scripts/scan_chains.tcl $netlist; do
  [ -s $file ] || fail "missing input $file"
done
rm -rf $build/cells
mkdir -p $build/cells || fail "cannot create $build"
echo "scan shift of $netlist"

# The kit has models for RVT cells only. LVT and SLVT differ in timing alone, so their models are
# the RVT ones renamed. The kit's SDFH flops are left out for the own models in tests/.
for flavour in R L SL; do
  for file in $cells $scan_cells; do
    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$flavour/" $file |
      awk -v keep=$([ $file = $scan_cells ] && echo 1 || echo 0) \
        'keep == 0 && /^module SDFH/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' \
      > $build/cells/$(basename $file .v)_$flavour.v
  done
done

# chains in the netlist
rm -f $build/chains.txt
tclsh scripts/scan_chains.tcl $netlist $build/chains.txt | tee $build/chains.log
grep -q '^netlist walk: ' $build/chains.log || fail "netlist walk did not complete"

# compile
rm -f $build/scan_shift.vvp
timeout 600 iverilog -g2012 -s scan_shift_tb -o $build/scan_shift.vvp \
  $build/cells/*.v $srams $netlist $bench > $build/compile.log 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out, see $build/compile.log"

# iverilog can exit 0 after elaboration errors, so its log is read too. Two notes are let through:
# ifnone on an edge path (only in set/reset flops, which the design does not use) and a widened
# always_comb sensitivity, since neither changes what is simulated.
problems=$(grep -iE "error|sorry|unknown module" $build/compile.log |
  grep -vE "ifnone with an edge-sensitive path|constant selects in always_\* processes")
if [ $status -ne 0 ] || [ -n "$problems" ] || [ ! -s $build/scan_shift.vvp ]; then
  echo "$problems" | head -20
  fail "iverilog could not build the simulation (exit $status), see $build/compile.log"
fi

# shift
timeout 1800 vvp -n $build/scan_shift.vvp +chains=$build/chains.txt > $build/run.log 2>&1
status=$?
grep -v '\$finish called' $build/run.log
[ $status -eq 124 ] && fail "simulation timed out after 1800 s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q '^simulation: ' $build/run.log || fail "simulation ended without a verdict"
echo "run time $(( $(date +%s) - start )) s"
failures=$(cat $build/chains.log $build/run.log | grep -c '^FAIL')
[ $failures -eq 0 ] || fail "$failures failures in the netlist walk and the simulation"
echo "PASS scan shift: $(grep -c '^chain' $build/run.log) chains through $netlist"
