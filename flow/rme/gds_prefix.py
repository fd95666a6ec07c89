"""Copy of a partition's GDS whose via cells carry the partition's name.

Generated via cells of the top and of a partition share names (VIA_VIA45_1_2_58_58)
but not shapes, and the GDS merge adds same-named cells together, which gave the
top's vias the partition straps' 0.504 um M5 enclosure and a short at sign-off.

Usage: $PYTHON_EXE gds_prefix.py IN.gds OUT.gds PREFIX
"""
import sys

import klayout.db as db

source, target, prefix = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        layout.rename_cell(cell.cell_index(), prefix + cell.name)
        renamed += 1
layout.write(target)
print(f"{target}: {renamed} via cells renamed with the prefix {prefix}")
