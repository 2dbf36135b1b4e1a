#!/usr/bin/env bash
# deliberate test bug: the lane_clk arc of tx_lclk[2] is taken out of the SS timing model
set -eu
model=views/dsc_link_SS.lib

awk '/pin\("tx_lclk\[2\]"\)/ {found = 1}
     found == 1 && /^      timing\(\) \{/ {skip = 1; found = 2}
     skip {if (/^      \}$/) skip = 0; next}
     {print}' $model > $model.cut
cmp -s $model $model.cut && { echo "no arc taken out of $model"; exit 1; }
mv $model.cut $model
