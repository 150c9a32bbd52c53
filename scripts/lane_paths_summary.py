#!/usr/bin/env python3
"""Per-lane summary of scripts/lane_paths.tcl reports, and the loss from a
global-route estimate to extraction at the same endpoints."""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

ROW = re.compile(r"^(\d)\s+(lane\d_data\[\d+\])\s+(rise|fall)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)"
                 r"\s+([-\d.]+)\s+([-\d.]+)\s+(\S+)\s+(\S+)$")
FIFO = re.compile(r"^(\S+/(?:wen_in|waddr_in|wdata_in|wmask_in)\S*)\s+(\S+)\s+(\S+)$")


def read(path):
    flops, fifo, done = {}, {}, False
    header = True
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("lane paths: DONE"):
                done = True
            match = ROW.match(line)
            if match:
                lane, port, edge, wire, data, clock, diff, setup, hold, cells, flop = match.groups()
                flops[flop] = dict(lane=int(lane), port=port, edge=edge, wire=float(wire), data=float(data),
                                   clock=float(clock), diff=float(diff), setup=float(setup), hold=float(hold),
                                   cells=cells)
                continue
            match = FIFO.match(line)
            if match and match.group(2) != "constant":
                fifo[match.group(1)] = dict(setup=float(match.group(2)), hold=float(match.group(3)))
    if not done or len(flops) != 136 or not fifo:
        sys.exit(f"{path}: incomplete report ({len(flops)} capture paths, {len(fifo)} FIFO pins, done={done})")
    return flops, fifo


def lanes(flops, title):
    print(title)
    print(f"{'lane':<5}{'spread':>8}{'d-c min':>9}{'d-c max':>9}{'clock':>15}{'data':>15}"
          f"{'hold rise':>11}{'hold fall':>11}  cells")
    for lane in range(4):
        rows = [row for row in flops.values() if row["lane"] == lane]
        diffs = [row["diff"] for row in rows]
        clocks = [row["clock"] for row in rows]
        data = [row["data"] for row in rows]
        rise = min(row["hold"] for row in rows if row["edge"] == "rise")
        fall = min(row["hold"] for row in rows if row["edge"] == "fall")
        cells = Counter(row["cells"].count(">") + 1 for row in rows)
        print(f"{lane:<5}{max(diffs) - min(diffs):8.1f}{min(diffs):9.1f}{max(diffs):9.1f}"
              f"{min(clocks):7.1f}-{max(clocks):<7.1f}{min(data):7.1f}-{max(data):<7.1f}{rise:11.1f}{fall:11.1f}  "
              + ", ".join(f"{count} paths of {n} cells" for n, count in sorted(cells.items())))
    print()


def loss(estimate, extracted, title, key="hold", note="(estimate less extraction; a positive max is slack lost)"):
    print(title)
    groups = defaultdict(list)
    for name, row in extracted.items():
        if name not in estimate:
            continue
        group = row.get("lane", None)
        label = f"lane {group} {row['edge']} flops" if group is not None else "FIFO " + name.split("/")[-1].split("[")[0]
        groups[label].append(estimate[name][key] - row[key])
    print(f"{'endpoints':<28}{'count':>6}{'median':>8}{'max':>8}{'min':>8}")
    for label in sorted(groups):
        values = groups[label]
        print(f"{label:<28}{len(values):6d}{statistics.median(values):8.1f}{max(values):8.1f}{min(values):8.1f}")
    print(note)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimate")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    flops, fifo = read(args.extracted)
    lanes(flops, f"{args.title} extracted")
    if args.estimate:
        estimate_flops, estimate_fifo = read(args.estimate)
        lanes(estimate_flops, f"{args.title} global-route estimate")
        loss(estimate_flops, flops, f"{args.title} data - clock, estimate against extraction, capture flops",
             key="diff", note="(estimate less extraction, per flop)")
        loss(estimate_flops, flops, f"{args.title} hold, estimate to extraction, capture flops")
        loss(estimate_fifo, fifo, f"{args.title} hold, estimate to extraction, lane FIFO write pins")


if __name__ == "__main__":
    main()
