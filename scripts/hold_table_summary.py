#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys

KINDS = ["scan-in", "functional D", "other"]
SHARING = ["same leaf", "same gate, other leaf", "other gate", "port or other launch"]
PARTS = ["skew", "derates", "R", "Q", "H", "U", "M", "need"]
NUMBERS = ["slack", "Ls", "Cl", "R", "tree_R", "Q", "H", "U", "M", "D", "Ln", "Cn", "Rn", "nominal_slack",
           "skew", "derates", "need", "error", "buffers", "buffers_here"]


def read_rows(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def read_table(path):
    rows = read_rows(path)
    if not rows:
        sys.exit(f"{path} holds no ends")
    for row in rows:
        for key in NUMBERS:
            row[key] = float(row[key]) if row.get(key, "") != "" else None
    return rows


def timed(rows):
    return [row for row in rows if row["need"] is not None]


def by_corner(rows, corner):
    return [row for row in rows if row["corner"] == corner]


def keyed(rows):
    return {(row["end"], row["corner"]): row for row in rows}


def mean(values):
    return statistics.fmean(values) if values else float("nan")


def spread(values):
    if len(values) < 2:
        return (values[0], values[0]) if values else (float("nan"), float("nan"))
    deciles = statistics.quantiles(values, n=10, method="inclusive")
    return deciles[0], deciles[-1]


def figure(value):
    return f"{value:.1f}".replace("-0.0", "0.0")


def part_cell(values):
    low, high = spread(values)
    return f"{figure(mean(values))} ({figure(low)} to {figure(high)})"


def bare_need(row):
    return row["need"] - row["M"]


def groups(rows):
    found = {}
    for row in rows:
        found.setdefault((row["kind"], row["sharing"]), []).append(row)
    return [(kind, sharing, found[(kind, sharing)]) for kind in KINDS for sharing in SHARING if (kind, sharing) in found]


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def parts_table(title, rows):
    header = ["Kind", "Launch and capture", "Ends"] + PARTS + ["Need > 0 without M"]
    body = []
    for kind, sharing, members in groups(rows) + [("all", "", rows)]:
        cells = [kind, sharing, f"{len(members):,}"]
        cells += [part_cell([row[part] for row in members]) for part in PARTS]
        share = sum(1 for row in members if bare_need(row) > 0) / len(members)
        cells.append(f"{100 * share:.0f}%")
        body.append(cells)
    return list_table(title, header, body)


def view_name(rows):
    return "sign-off view" if rows[0]["view"] == "signoff" else f"flow view at {rows[0]['stage']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", nargs="+", required=True)
    parser.add_argument("--signoff", nargs="+", required=True)
    parser.add_argument("--stage-buffers", nargs="+", required=True)
    parser.add_argument("--hops", nargs=2, required=True)
    parser.add_argument("--setup-path", required=True)
    parser.add_argument("--layout", default="The routed layout")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    flows = [read_table(path) for path in options.flow]
    signoff_all = [row for path in options.signoff for row in read_table(path)]
    signoff_rows = timed(signoff_all)
    signoff_keyed = keyed(signoff_rows)
    corners = [corner for corner in ["FF", "SS"] if by_corner(signoff_rows, corner)]
    untimed = [row for rows in flows + [signoff_all] for row in rows if row["need"] is None]
    tree_stage = flows[0][0]["stage"]

    # hold buffers by the stage that placed them
    stage_cells = [{row["cell"]: row for row in read_rows(path)} for path in options.stage_buffers]
    final_buffers = list(stage_cells[-1].values())
    stage_labels = [rows[0]["stage"] for rows in flows] + ["final"]
    first_seen = {}
    for label, cells in zip(stage_labels, stage_cells):
        for cell in cells:
            first_seen.setdefault(cell, label)
    by_stage = {label: 0 for label in stage_labels + ["post-route repair"]}
    for row in final_buffers:
        label = "post-route repair" if row["cell"].startswith("eco_hold") else first_seen[row["cell"]]
        by_stage[label] += 1
    by_stage = {label: count for label, count in by_stage.items() if count}
    hb_cells = sum(1 for row in final_buffers if row["master"].startswith("HB"))
    named = sum(1 for row in final_buffers if row["cell"].startswith(("hold", "eco_hold")))
    serving = {row["cell"]: row["ends"].split(",") for row in final_buffers}

    reference = by_corner(signoff_rows, corners[0])
    ends = {row["end"] for row in reference}
    counts = {}
    details = {}
    for row in reference:
        counts[(row["kind"], row["sharing"])] = counts.get((row["kind"], row["sharing"]), 0) + 1
        if row["kind"] == "other":
            detail = row["detail"].split(" (")[0]
            details[detail] = details.get(detail, 0) + 1
    tree_rows = by_corner(flows[0], corners[0])
    had_buffer = sum(1 for row in tree_rows if row["buffers_here"] > 0)
    unchanged = {row["end"] for row in tree_rows if row["buffers_here"] == row["buffers"]}

    rst = [".. generated by scripts/hold_table_summary.py (make hold-table); regenerate, do not edit", "",
           "Hold-buffered ends", "------------------", ""]
    wording = {"post-route repair": "the post-route repair", "final": f"the stages after {stage_labels[-2]}"}
    stages = [f"{count:,} {'come ' if not index else ''}from {wording.get(label, label)}"
              for index, (label, count) in enumerate(by_stage.items())]
    stages = ", ".join(stages[:-1]) + " and " + stages[-1] if len(stages) > 1 else stages[0]
    rst += [f"{options.layout} holds {len(final_buffers):,} hold buffers in front of {len(ends):,} pins. "
            f"{hb_cells:,} are HB cells and the others were sized to plain buffers after they were placed, and "
            f"{named:,} carry the names that the repairs give hold buffers. By the first database that holds "
            f"them, {stages}. {had_buffer:,} of the ends had a hold buffer in {tree_stage}.", ""]
    header = ["Kind"] + SHARING + ["All"]
    body = []
    for kind in KINDS:
        cells = [f"{counts.get((kind, sharing), 0):,}" for sharing in SHARING]
        body.append([kind] + cells + [f"{sum(counts.get((kind, sharing), 0) for sharing in SHARING):,}"])
    body.append(["all"] + [f"{sum(counts.get((kind, sharing), 0) for kind in KINDS):,}" for sharing in SHARING]
                + [f"{len(reference):,}"])
    rst += list_table(f"Ends by kind and by the clock path that launch and capture share ({corners[0]}, sign-off view)",
                      header, body)
    rst += list_table("Other ends", ["End", "Count"], [[detail, f"{count:,}"] for detail, count in sorted(details.items())])

    # every scan hop, buffered or not
    hop_counts = {}
    for column, path in enumerate(options.hops):
        for hop in read_rows(path):
            entry = hop_counts.setdefault(hop["sharing"], [0, 0, 0, 0])
            entry[2 * column] += 1
            entry[2 * column + 1] += int(hop["buffers"]) > 0
    body = []
    for sharing in SHARING:
        if sharing in hop_counts:
            hops, buffered, routed, routed_buffered = hop_counts[sharing]
            body.append([sharing, f"{hops:,}", f"{buffered:,} ({100 * buffered / hops:.0f}%)",
                         f"{routed:,}", f"{routed_buffered:,} ({100 * routed_buffered / routed:.0f}%)"])
    rst += ["Every scan hop from a flop's output to the next flop's scan input is counted below, with or without "
            "hold buffers, by the clock path that the two flops share.", ""]
    rst += list_table("Scan hops and the share of them with a hold buffer",
                      ["Launch and capture", f"Hops ({tree_stage})", "Buffered", "Hops (routed)", "Buffered"], body)

    rst += ["Each end's hold requirement is split into the parts below, in ps, as the mean with the 10th to 90th "
            "percentile in parentheses. skew is the capture clock arrival less the launch clock arrival without "
            "derates, less the credit that the timer then gives the shared clock path for the capacitance ranges of "
            "the library pins. derates is what the early and late derates add where the two clock paths part, and "
            "R is the whole reconvergence credit. Q is the clock-to-output delay, H the library hold time, U the "
            "uncertainty and M the repair margin. need = skew + derates + U + H + M - Q is the data delay that the "
            "end needs beyond clock-to-output. The last column gives the share of ends that need a positive data "
            "delay without the margin.", ""]
    for corner in corners:
        for rows in flows + [signoff_all]:
            rst += parts_table(f"Hold parts at {corner}, {view_name(rows)} ({rows[0]['parasitics']})",
                               by_corner(timed(rows), corner))

    # flow against sign-off, end by end
    header = ["Flow view", "Corner", "Ends", "Flow slack", "Sign-off slack", "Difference", "Ends with the same buffers",
              "Difference", "Data part", "Clock part"]
    body = []
    comparisons = []
    for rows in flows:
        stage_keyed = keyed(timed(rows))
        for corner in corners:
            pairs = [(flow, signoff_keyed[key]) for key, flow in stage_keyed.items()
                     if key[1] == corner and key in signoff_keyed]
            same = [pair for pair in pairs if pair[0]["buffers_here"] == pair[0]["buffers"]]
            difference = [flow["slack"] - signoff["slack"] for flow, signoff in pairs]
            same_difference = [flow["slack"] - signoff["slack"] for flow, signoff in same]
            data = [flow["D"] - signoff["D"] for flow, signoff in same]
            clock = [bare_need(signoff) - bare_need(flow) for flow, signoff in same]
            comparisons.append((view_name(rows), corner, pairs, same))
            body.append([view_name(rows), corner, f"{len(pairs):,}", figure(mean([flow["slack"] for flow, _ in pairs])),
                         figure(mean([signoff["slack"] for _, signoff in pairs])), f"{mean(difference):+.1f}",
                         f"{len(same):,}", f"{mean(same_difference):+.1f}", f"{mean(data):+.1f}", f"{mean(clock):+.1f}"])
    rst += ["The table below compares the hold slack of each end in a flow view with its slack in the sign-off view, "
            "as a mean in ps. Ends with the same hold buffers at that stage as in the routed block split the "
            "difference into the data delay and the clock parts (the need without the margin).", ""]
    rst += list_table("Hold slack of the same ends, flow view less sign-off view", header, body)

    # worst setup path
    path = read_rows(options.setup_path)
    slack = float(path[0]["slack"])
    rst += ["Worst setup path", "----------------", ""]
    rst += [f"The worst setup path at {path[0]['corner']} in the sign-off view runs from ``{path[0]['pin']}`` "
            f"to ``{path[-1]['pin']}`` with {slack:.1f} ps of slack. The table gives each hold buffer on it, the "
            f"end that the buffer serves and the parts of that end's hold requirement, in ps.", ""]
    body = []
    path_buffers = []
    for previous, point in zip(path, path[1:]):
        cell = point["pin"].rsplit("/", 1)[0]
        if cell not in serving or previous["pin"].rsplit("/", 1)[0] != cell:
            continue
        delay = float(point["arrival"]) - float(previous["arrival"])
        path_buffers.append((cell, point["cell"], delay))
        for end in serving[cell]:
            for corner in corners:
                for rows in flows + [signoff_all]:
                    row = keyed(timed(rows)).get((end, corner))
                    if row is None:
                        continue
                    body.append([cell, point["cell"], f"{delay:.1f}", end, row["detail"], row["check"], row["launch"],
                                 corner, view_name(rows), figure(row["slack"])] + [figure(row[part]) for part in PARTS])
    header = ["Buffer", "Cell", "Delay on path", "End served", "End", "Worst hold check", "Launch", "Corner", "View",
              "Hold slack"] + PARTS
    if body:
        rst += list_table("Hold buffers on the worst setup path and the ends that they serve", header, body)
    else:
        rst += ["No hold buffer stands on this path.", ""]

    with open(options.rst, "w") as file:
        file.write("\n".join(rst))

    # short text summary
    lines = [f"hold buffers traced: {len(final_buffers):,} ({hb_cells:,} HB cells, {named:,} named as hold buffers); "
             + ", ".join(f"{label}: {count:,}" for label, count in by_stage.items()),
             f"ends: {len(ends):,}; with a buffer at {tree_stage}: {had_buffer:,}; "
             f"same buffers since then: {len(unchanged & ends):,}"]
    for (kind, sharing), count in sorted(counts.items(), key=lambda item: (KINDS.index(item[0][0]), SHARING.index(item[0][1]))):
        lines.append(f"  {kind:13s} {sharing:22s} {count:6,}")
    for sharing in SHARING:
        if sharing in hop_counts:
            hops, buffered, routed, routed_buffered = hop_counts[sharing]
            lines.append(f"scan hops {sharing:22s} {hops:6,} ({buffered:,} buffered at {tree_stage}, "
                         f"{routed_buffered:,} when routed)")
    for corner in corners:
        for rows in flows + [signoff_all]:
            members = by_corner(timed(rows), corner)
            means = "  ".join(f"{part} {mean([row[part] for row in members]):5.1f}" for part in PARTS)
            share = sum(1 for row in members if bare_need(row) > 0) / len(members)
            lines.append(f"{corner} {view_name(rows):28s} {means}  need>0 without M {100 * share:4.1f}%")
    for name, corner, pairs, same in comparisons:
        parts = "  ".join(f"{part} {mean([flow[part] - signoff[part] for flow, signoff in same]):+.1f}"
                          for part in ["skew", "derates", "R", "Q", "H", "U", "D"])
        lines.append(f"{corner} {name} - sign-off slack: all {mean([f['slack'] - s['slack'] for f, s in pairs]):+.1f} ps; "
                     f"{len(same):,} with the same buffers "
                     f"{mean([f['slack'] - s['slack'] for f, s in same]):+.1f} ps ({parts})")
    for rows in flows:
        members = timed(rows)
        lines.append(f"{view_name(rows)}: largest difference between the timer's reconvergence credit and the tree's "
                     f"{max(abs(row['R'] - row['tree_R']) for row in members):.3f} ps")
    for rows in flows + [signoff_all]:
        members = timed(rows)
        uncertainty = [row["U"] for row in members]
        lines.append(f"{view_name(rows)}: U from {min(uncertainty):.3f} to {max(uncertainty):.3f} ps; largest slack "
                     f"identity error {max(abs(row['error']) for row in members):.3f} ps; "
                     f"mean Rn {mean([row['Rn'] for row in members]):.1f} ps")
    lines.append(f"untimed or absent: {len(untimed)}")
    lines.append(f"worst setup path {path[0]['pin']} -> {path[-1]['pin']} {slack:.1f} ps; hold buffers on it: "
                 + (", ".join(f"{cell} ({master}, {delay:.1f} ps)" for cell, master, delay in path_buffers) or "none"))
    for cell, _, _ in path_buffers:
        lines.append(f"  {cell} serves {', '.join(serving[cell])}")
    with open(options.summary, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
