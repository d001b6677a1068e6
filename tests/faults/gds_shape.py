# ============================================================================
# gds_shape.py  Top GDS layer for the deliberate test bugs
# ============================================================================

import sys

import klayout.db as db

# Release 1.2's top, or the GDS given first on the command line
GDS = sys.argv[1] if len(sys.argv) > 1 else "build/flow/vct/results/ihp-sg13g2/vct/base/6_final.gds"


class TopLayer:
    def __init__(self, check, layer, layer_name):
        self.check = check
        self.layout = db.Layout()
        self.layout.read(GDS)
        self.top = self.layout.top_cell()
        self.index = self.layout.find_layer(*layer)
        if self.index is None:
            self.fail(f"no {layer_name} in {GDS}")

    def fail(self, message):
        print(f"{self.check} FAIL {message}")
        sys.exit(1)

    # Into the top cell, and the file is written in place
    def insert(self, box):
        self.top.shapes(self.index).insert(box)
        self.layout.write(GDS)
