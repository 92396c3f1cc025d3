# expect: gds/bbox
# expect: lef/origin
# expect: lef/size
# expect: lef/shapes
import argparse
import re

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--faulty-gds", required=True)
parser.add_argument("--faulty-lef", required=True)
parser.add_argument("--top", default="bromo_pec")
args = parser.parse_args()

# an M1 rail end 9 nm below the die's south edge, as a core flush with the
# die leaves it
layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
bbox = top.dbbox()
metal1 = layout.layer(19, 0)
top.shapes(metal1).insert(kdb.DBox(bbox.left, bbox.bottom - 0.009, bbox.left + 1.0, bbox.bottom + 0.009))
layout.write(args.faulty_gds)

# the abstract moved down by 9 nm and grown by 18, with a strap pin running
# past the north edge
with open(args.lef) as handle:
    text = handle.read()
text, origins = re.subn(r"(\n\s*ORIGIN\s+)\S+\s+\S+(\s*;)", r"\g<1>0 -0.009\2", text, count=1)
if not origins:
    text = re.sub(r"(\n(\s*)SIZE\s)", r"\n\2ORIGIN 0 -0.009 ;\1", text, count=1)
height = float(re.search(r"\n\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", text).group(1))
text = re.sub(r"(\n\s*SIZE\s+\S+\s+BY\s+)\S+(\s*;)", lambda match: "%s%.3f%s" % (match.group(1), height + 0.018, match.group(2)), text, count=1)
text = re.sub(r"(\n\s*RECT\s+\S+\s+\S+\s+\S+\s+)\S+(\s*;)", lambda match: "%s%.3f%s" % (match.group(1), height + 0.5, match.group(2)), text, count=1)
with open(args.faulty_lef, "w") as handle:
    handle.write(text)
