# ============================================================================
# gds_pins.py
# Copies pin shapes from datatype 16 to 20 in the GDS
# ============================================================================

# The stream puts the block's pins on datatype 16 only, and the top's wires
# can stop short of a pin that is not also drawn on 20. Only the top cell is
# touched, since the kit's cells draw their own. Run with
# klayout -zz -rd input=IN.gds -rd output=OUT.gds -r gds_pins.py
import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    target = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(target).insert(shapes)

layout.write(output)
print(f"gds_pins: {copied} pin shapes copied to datatype 20 in {top.name}")
