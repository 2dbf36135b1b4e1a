# The kit ships no layout for its fakeram macros, so their LEF views are streamed instead. Each pin
# shape is copied from the pin purpose onto its metal layer, so that routed wires land on metal.
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef]
layout = pya.Layout()
for lef in lef_files.split():
    layout.read(lef, options)

for pin_index in list(layout.layer_indexes()):
    pin_layer = layout.get_info(pin_index)
    if not pin_layer.name.endswith(".PIN"):
        continue
    metal_index = layout.layer(pin_layer.layer, 0)
    for cell in layout.each_cell():
        cell.shapes(metal_index).insert(cell.shapes(pin_index))

macros = [cell.name for cell in layout.each_cell()]
empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty()]
if empty or not macros:
    raise RuntimeError(f"no layout from the LEF views: {empty or lef_files}")
layout.write(out_file)
print(f"SRAM views streamed: {', '.join(macros)}")
