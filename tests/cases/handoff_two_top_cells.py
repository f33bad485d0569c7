# a layout that holds a second top cell beside the partition
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.create_cell("engine_spare")
layout.write(sys.argv[2])
