#!/usr/bin/env bash
# deliberate test bug: the first scan input in the final netlist is tied low, which cuts its chain
set -eu
netlist=build/flow/6_final.v

tied=$(grep -c "\.SI(1'b0)" $netlist || true)
sed -i "0,/\.SI([^)]*)/s//.SI(1'b0)/" $netlist
[ $(grep -c "\.SI(1'b0)" $netlist || true) -eq $((tied + 1)) ] || { echo "no scan input cut in $netlist"; exit 1; }
grep -n -m1 -B4 "\.SI(1'b0)" $netlist | grep -m1 SDF
