import sys

import klayout.db

shape = sys.argv[1]

for path in sys.argv[2:]:
    layout = klayout.db.Layout()
    layout.read(path)
    cells = [cell.name for cell in layout.each_cell() if shape in cell.name]
    print(f"withdrawn_search: found {len(cells)} in {path} (cells)")
