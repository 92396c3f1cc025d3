import argparse
import re
import sys
from decimal import Decimal


def fail(message):
    sys.exit(f"pin_table: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins")
    parser.add_argument("--die", nargs=2, type=Decimal, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    width, height = args.die

    # ports by bus, with the span of their centres along the edge
    buses = {}
    with open(args.pins) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 8:
                fail(f"cannot read the line '{line.rstrip()}'")
            name, layer = fields[0], fields[3]
            left, bottom, right, top = (Decimal(value) for value in fields[4:])
            if left == 0:
                edge, place = "west", (bottom + top) / 2
            elif right == width:
                edge, place = "east", (bottom + top) / 2
            elif top == height:
                edge, place = "north", (left + right) / 2
            else:
                fail(f"{name} stands on no west, east or north edge")
            bus = re.sub(r"\[\d+\]$", "", name)
            entry = buses.setdefault(bus, {"edge": edge, "layers": set(), "places": [], "bits": 0})
            if entry["edge"] != edge:
                fail(f"{bus} has pins on the {entry['edge']} and {edge} edges")
            entry["layers"].add(layer)
            entry["places"].append(place)
            entry["bits"] += 1

    order = {"west": 0, "north": 1, "east": 2}
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(f"   * - {args.title}")
    print("     - Bits")
    print("     - Edge")
    print("     - Layers")
    print("     - From (um)")
    print("     - To (um)")
    for bus, entry in sorted(buses.items(), key=lambda item: (order[item[1]["edge"]], min(item[1]["places"]))):
        print(f"   * - ``{bus}``")
        print(f"     - {entry['bits']}")
        print(f"     - {entry['edge']}")
        print(f"     - {', '.join(sorted(entry['layers']))}")
        print(f"     - {min(entry['places']):.3f}")
        print(f"     - {max(entry['places']):.3f}")


if __name__ == "__main__":
    main()
