#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh [--netlist FILE | --rtl] [--build DIR]
set -u

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
netlist=build/flow/1_synth.v
build=build/xcheck
mode=netlist

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --rtl) mode=rtl; shift ;;
    *) echo "XCHECK FAIL unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

start=$(date +%s)

# inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$(ls $stdcell/asap7sc7p5t_*.v 2> /dev/null)
[ $(echo $cells | wc -w) -eq 5 ] || fail "ASAP7 cell models not found in $stdcell"
srams="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv"
bench=tests/reset_xcheck_tb.sv
if [ $mode = rtl ]; then
  design="rtl/dsc_pkg.sv $(ls rtl/*.sv | grep -v dsc_pkg.sv)"
else
  design=$netlist
fi
for file in $srams $bench $design; do
  [ -s $file ] || fail "missing input $file"
done
mkdir -p $build/cells || fail "cannot create $build"
[ $mode = rtl ] && echo "design: rtl/*.sv" || echo "design: $netlist"

# the kit has Verilog models for RVT cells only, but synthesis also maps to LVT and SLVT cells.
# These differ in timing alone, so their models are the RVT files with the module names changed.
for flavour in L SL; do
  for file in $cells; do
    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$flavour/" $file > $build/cells/$(basename $file .v)_$flavour.v
  done
done

# compile
rm -f $build/xcheck.vvp
timeout 40 iverilog -g2012 -s reset_xcheck_tb -o $build/xcheck.vvp \
  $cells $build/cells/*.v $srams $design $bench > $build/compile.log 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out, see $build/compile.log"

# iverilog can exit 0 after elaboration errors, so its log is read too. Two notes are let through:
# ifnone on an edge path (only in set/reset flops, which the design does not use) and a widened
# always_comb sensitivity, since neither changes what is simulated.
problems=$(grep -iE "error|sorry|unknown module" $build/compile.log |
  grep -vE "ifnone with an edge-sensitive path|constant selects in always_\* processes")
if [ $status -ne 0 ] || [ -n "$problems" ] || [ ! -s $build/xcheck.vvp ]; then
  echo "$problems" | head -20
  fail "iverilog could not build the simulation (exit $status), see $build/compile.log"
fi

# simulate
timeout 75 vvp -n $build/xcheck.vvp > $build/run.log 2>&1
status=$?
cat $build/run.log | grep -v '^VCD\|\$finish called'
[ $status -eq 124 ] && fail "simulation timed out after 75 s"
grep -q '^XCHECK FAIL' $build/run.log && exit 1
[ $status -eq 0 ] || fail "vvp exited with $status"
[ "$(grep '^XCHECK' $build/run.log | tail -1)" = "XCHECK PASS" ] || fail "simulation ended without a verdict"

echo "run time $(( $(date +%s) - start )) s"
