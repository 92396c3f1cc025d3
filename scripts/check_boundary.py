import argparse
import re
import sys
from fractions import Fraction

import klayout.db as kdb

parser = argparse.ArgumentParser(description="hold the GDS and the LEF abstract to the die of the routed DEF")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", default="bromo_pec")
parser.add_argument("--report", required=True)
args = parser.parse_args()

report = open(args.report, "w")
faults = 0


def verdict(item, ok, detail):
    global faults
    line = "%-4s %-14s %s" % ("pass" if ok else "FAIL", item, detail)
    print(line)
    report.write(line + "\n")
    if not ok:
        faults += 1


def box_text(box):
    return "(%.4f %.4f) (%.4f %.4f) um" % tuple(float(value) for value in box)


# die of the routed design
with open(args.def_file) as handle:
    def_text = handle.read()
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", def_text, re.M)
die_area = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", def_text, re.M)
if not units or not die_area:
    sys.exit("%s: no UNITS or rectangular DIEAREA" % args.def_file)
die = tuple(Fraction(int(value), int(units.group(1))) for value in die_area.groups())
verdict("def/die", die[0] < die[2] and die[1] < die[3], box_text(die))

# GDS
# the bounding box is taken over every layer, cells and labels included,
# in the stream's own database units so that no overhang rounds away
layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
verdict("gds/top", tops == [args.top], "top cells %s" % (", ".join(tops) or "none"))
if args.top in tops:
    dbu = Fraction(str(layout.dbu))
    top = layout.cell(args.top)
    bbox = top.bbox()
    extent = (bbox.left * dbu, bbox.bottom * dbu, bbox.right * dbu, bbox.top * dbu)
    crossing = []
    for index in layout.layer_indexes():
        layer_box = top.bbox(index)
        if layer_box.empty():
            continue
        corners = (layer_box.left * dbu, layer_box.bottom * dbu, layer_box.right * dbu, layer_box.top * dbu)
        if corners[0] < die[0] or corners[1] < die[1] or corners[2] > die[2] or corners[3] > die[3]:
            info = layout.get_info(index)
            crossing.append("%d/%d" % (info.layer, info.datatype))
    detail = box_text(extent)
    if crossing:
        detail += ", layers past the die: " + " ".join(crossing)
    verdict("gds/bbox", extent == die, detail)

# LEF abstract
with open(args.lef) as handle:
    lef_text = handle.read()
macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(args.top), re.escape(args.top)), lef_text, re.M | re.S)
if not macro:
    sys.exit("%s: no MACRO %s" % (args.lef, args.top))
body = macro.group(1)
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
origin = tuple(Fraction(value) for value in origin.groups()) if origin else (Fraction(0), Fraction(0))
verdict("lef/origin", origin == (-die[0], -die[1]), "origin %s %s" % tuple(float(value) for value in origin))
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
if not size:
    verdict("lef/size", False, "no SIZE")
else:
    width, height = (Fraction(value) for value in size.groups())
    verdict("lef/size", (width, height) == (die[2] - die[0], die[3] - die[1]),
            "%s by %s um, die %s by %s um" % (size.group(1), size.group(2), float(die[2] - die[0]), float(die[3] - die[1])))

    # every pin and obstruction shape within the size
    outside = []
    shapes = 0
    for line in re.findall(r"^\s*(?:RECT|POLYGON)\b[^;]*;", body, re.M):
        numbers = [Fraction(value) for value in re.findall(r"-?\d+(?:\.\d+)?", re.sub(r"MASK\s+\d+", "", line))]
        shapes += 1
        xs = numbers[0::2]
        ys = numbers[1::2]
        if min(xs) < 0 or min(ys) < 0 or max(xs) > width or max(ys) > height:
            outside.append(line.strip())
    detail = "%d of %d shapes outside" % (len(outside), shapes)
    if outside:
        detail += ", such as " + outside[0]
    verdict("lef/shapes", shapes > 0 and not outside, detail)

report.close()
sys.exit(1 if faults else 0)
