#!/usr/bin/env python3
"""Failing paths of a timing report, grouped by start and end register."""

import argparse
import collections
import re
import sys


def register_group(name):
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "", name)


def unit(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return "pads" if len(parts) == 1 else parts[0]


def read_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)", block)
        if not (end and group and slack):
            sys.exit(f"failing_paths: FAIL, cannot read the path from {start}")
        stages = re.findall(r"^\s+(?:\d+\s+)?([0-9.]+)\s+[0-9.]+ [v^] (\S+) \((\S+)\)", block, re.M)
        worst_stage = max(((float(delay), cell) for delay, _, cell in stages), default=(0.0, "-"))
        paths.append({
            "group": group.group(1), "start": register_group(start), "end": register_group(end.group(1)),
            "slack": float(slack.group(1)), "stages": len(stages), "worst_stage": worst_stage,
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--out", required=True, help="CSV of path groups")
    args = parser.parse_args()

    with open(args.report) as handle:
        paths = read_paths(handle.read())
    if not paths:
        sys.exit("failing_paths: FAIL, the report holds no path")

    groups = collections.OrderedDict()
    for path in sorted(paths, key=lambda item: item["slack"]):
        key = (path["group"], path["start"], path["end"])
        if key not in groups:
            groups[key] = dict(path, endpoints=0, total=0.0)
        groups[key]["endpoints"] += 1
        groups[key]["total"] += min(path["slack"], 0.0)

    with open(args.out, "w") as out:
        out.write("clock_group,start_unit,end_unit,start,end,endpoints,worst_slack,total_negative,stages,"
                  "largest_stage_ns,largest_stage_cell\n")
        for (group, start, end), item in groups.items():
            out.write(f"{group},{unit(start)},{unit(end)},{start},{end},{item['endpoints']},{item['slack']:.3f},"
                      f"{item['total']:.3f},{item['stages']},{item['worst_stage'][0]:.3f},{item['worst_stage'][1]}\n")
    failing = [path for path in paths if path["slack"] < 0]
    print(f"failing_paths: {len(paths)} endpoints read, {len(failing)} failing, "
          f"worst {paths and min(p['slack'] for p in paths):.3f} ns, {len(groups)} groups in {args.out}")


if __name__ == "__main__":
    main()
