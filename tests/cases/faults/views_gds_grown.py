# deliberate test bug: a shape of the GDS stands 1 um north of the outline
# =====================================================================
# views_gds_grown.py : GDS copy whose top cell reaches past the die
# =====================================================================

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"views_gds_grown: {source} has {len(tops)} top cells")
top = tops[0]
box = top.dbbox()

# M5 in the kit's layer map
layer = layout.layer(50, 0)
top.shapes(layer).insert(db.DBox(box.center().x, box.top + 0.5, box.center().x + 0.024, box.top + 1.0))
layout.write(target)
print(f"views_gds_grown: {top.name} now reaches {top.dbbox().top:.3f} um, the outline {box.top:.3f} um")
