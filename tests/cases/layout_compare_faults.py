# expect: cells/moved
# expect: cells/remastered
# expect: nets/unchanged
# expect: nets/special
# expect: layers/frozen
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--faulty-def", required=True)
args = parser.parse_args()

with open(args.changed) as handle:
    changed = {line.strip() for line in handle if line.strip()}
with open(args.layout) as handle:
    lines = handle.readlines()

section = None
planted = set()
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]):
        section = words[0]
        current = None
        continue
    if words[:1] == ["END"]:
        section = None
        continue
    if words[:1] == ["-"]:
        current = words[1]

    # one logic cell a site to the east, and an inverter of another drive
    if section == "COMPONENTS" and "moved" not in planted and " PLACED " in line and "_ASAP7_75t_" in line \
            and not re.search(r" (FILLER|DECAP)\w*_ASAP7_75t_", line):
        lines[index] = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 54} ", line, count=1)
        planted.add("moved")
    elif section == "COMPONENTS" and "remastered" not in planted and " INVx1_ASAP7_75t_L " in line:
        lines[index] = line.replace("INVx1_ASAP7_75t_L", "INVx2_ASAP7_75t_L")
        planted.add("remastered")

    # a wire of a net that the change did not touch moved by one M3 track,
    # and an M9 strap shortened
    elif section == "NETS" and "unchanged" not in planted and current not in changed and re.search(r"NEW M3 \( \d+ \d+ \) \( \* \d+ \)", line):
        lines[index] = re.sub(r"NEW M3 \( (\d+) ", lambda match: f"NEW M3 ( {int(match.group(1)) + 36} ", line, count=1)
        planted.add("unchanged")
    elif section == "SPECIALNETS" and "special" not in planted and re.search(r"NEW M9 .*\( \d+ \d+ \) \( \d+ \d+ \)", line):
        lines[index] = re.sub(r"\( (\d+) (\d+) \)$", lambda match: f"( {match.group(1)} {int(match.group(2)) - 540} )", line.rstrip()) + "\n"
        planted.add("special")

    # an M7 wire on a changed net
    elif section == "NETS" and "frozen" not in planted and current in changed and line.rstrip().endswith(";") and "NEW" in line:
        point = re.search(r"\( (\d+) (\d+)", line)
        if point:
            x, y = point.groups()
            lines[index] = line.rstrip()[:-1].rstrip() + f"\n      NEW M7 ( {x} {y} ) ( * {int(y) + 960} ) ;\n"
            planted.add("frozen")

missing = {"moved", "remastered", "unchanged", "special", "frozen"} - planted
if missing:
    raise SystemExit(f"could not plant: {', '.join(sorted(missing))}")
with open(args.faulty_def, "w") as handle:
    handle.writelines(lines)
