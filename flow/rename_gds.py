import sys

import pya


# source, renamed and cell are given on the command line with -rd.
def fail(message):
    print(f"rename_gds: FAIL {message}")
    sys.exit(1)


# TOP CELL
layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {source}")
top = tops[0]
if layout.has_cell(cell):
    fail(f"{source} already holds a cell named {cell}")

# RENAME
old_name = top.name
top.name = cell
layout.write(renamed)
print(f"rename_gds: {old_name} renamed {cell}, {layout.cells()} cells, written to {renamed}")
