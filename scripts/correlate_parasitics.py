"""Parasitics and slack of the flow's extraction against sign-off's."""

import argparse
import csv
import re
import statistics
import sys

import numpy

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def read_ends(path):
    ends = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            ends[row["endpoint"]] = (float(row["slack_ns"]), row["startpoint"])
    if not ends:
        raise SystemExit(f"{path}: no setup ends")
    return ends


def read_signoff_report(path):
    """Return sign-off's setup slack by end from its timing facts."""
    ends = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                ends[fields[5]] = float(fields[4])
    if not ends:
        raise SystemExit(f"{path}: no setup slack lines")
    return ends


def summary(differences, limit):
    return {
        "mean": statistics.fmean(differences),
        "largest": max(differences, key=abs),
        "beyond": sum(1 for value in differences if abs(value) > limit),
    }


def make_table(arguments):
    """Join the ends of two sessions on the worst ends of the reference."""
    flow = read_ends(arguments.flow)
    reference = read_ends(arguments.reference)
    report = read_signoff_report(arguments.signoff_report) if arguments.signoff_report else {}
    # Leave out the scan lockup latch, which borrows time and always reads zero
    ordered = sorted((slack, end) for end, (slack, _) in reference.items() if not end.startswith("scan_lockup_"))
    worst = ordered[:arguments.count]
    missing = [end for _, end in worst if end not in flow]
    if missing:
        raise SystemExit(f"{arguments.flow}: {len(missing)} of the worst ends are missing, first {missing[0]}")
    rows = []
    for slack, end in worst:
        row = {"endpoint": end, "startpoint": reference[end][1], "flow_ns": flow[end][0], "signoff_spef_ns": slack,
               "difference_ns": flow[end][0] - slack}
        if report:
            if end not in report:
                raise SystemExit(f"{arguments.signoff_report}: no setup slack for {end}")
            row["signoff_report_ns"] = report[end]
        rows.append(row)
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["rank", "endpoint", "startpoint", "flow_ns", "signoff_spef_ns", "difference_ns"]
        if report:
            header.append("signoff_report_ns")
        writer.writerow(header)
        for rank, row in enumerate(rows, 1):
            line = [rank, row["endpoint"], row["startpoint"], f"{row['flow_ns']:.4f}", f"{row['signoff_spef_ns']:.4f}",
                    f"{row['difference_ns']:+.4f}"]
            if report:
                line.append(f"{row['signoff_report_ns']:.4f}")
            writer.writerow(line)
    figures = summary([row["difference_ns"] for row in rows], arguments.limit)
    print(f"table: {len(rows)} ends written to {arguments.out}")
    print(f"table: worst slack, flow {min(row['flow_ns'] for row in rows):.3f} ns, "
          f"sign-off's parasitics {rows[0]['signoff_spef_ns']:.3f} ns")
    print(f"table: difference mean {figures['mean']:+.3f} ns, largest {figures['largest']:+.3f} ns, "
          f"{figures['beyond']} ends beyond {arguments.limit} ns")
    if report:
        gaps = [row["signoff_spef_ns"] - row["signoff_report_ns"] for row in rows]
        print(f"table: sign-off's parasitics in this session against sign-off's report, largest gap "
              f"{max(gaps, key=abs):+.4f} ns")
    for rank, row in enumerate(rows[:10], 1):
        print(f"table: {rank:2d} {row['endpoint']} flow {row['flow_ns']:.3f} sign-off {row['signoff_spef_ns']:.3f} "
              f"difference {row['difference_ns']:+.3f}")
    return 0


def read_spef(path):
    """Return {net: (total pF, grounded pF, coupled pF, resistance ohm, resistors)} of a SPEF file."""
    names = {}
    nets = {}
    cap_scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2]]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * cap_scale, 0.0, 0.0, 0.0, 0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*CONN"):
                section = None
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "cap":
                words = line.split()
                if len(words) == 3:
                    nets[net][1] += float(words[2]) * cap_scale
                elif len(words) == 4:
                    nets[net][2] += float(words[3]) * cap_scale
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    nets[net][3] += float(words[3])
                    nets[net][4] += 1
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def read_routes(path):
    """Return {net: (um of wire by metal, vias by cut, use)} of the routed nets of a DEF file."""
    routes = {}
    units = None
    inside = False
    name = None
    lengths = None
    vias = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                lengths = dict.fromkeys(METALS, 0.0)
                vias = dict.fromkeys(CUTS, 0)
                routes[name] = (lengths, vias, "CLOCK" if "+ USE CLOCK" in text else "SIGNAL")
                continue
            if "+ USE CLOCK" in text and name in routes:
                routes[name] = (lengths, vias, "CLOCK")
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or name is None:
                continue
            layer, rest = match.groups()
            via = re.search(r"\)\s+(Via\d)_\w+", rest)
            if via and via.group(1) in vias:
                vias[via.group(1)] += 1
            if "RECT" in rest or layer not in lengths:
                continue
            points = point.findall(rest)
            for first, second in zip(points, points[1:]):
                x1, y1 = float(first[0]), float(first[1])
                x2 = x1 if second[0] == "*" else float(second[0])
                y2 = y1 if second[1] == "*" else float(second[1])
                lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
    if not routes:
        raise SystemExit(f"{path}: no routed nets")
    return routes


def fit(rows, values):
    solution, _, _, _ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)
    return solution


def compare_nets(arguments):
    """Compare two extractions net by net, and fit each to unit values by layer."""
    print(f"nets: reading {arguments.flow_spef}")
    flow = read_spef(arguments.flow_spef)
    print(f"nets: reading {arguments.signoff_spef}")
    signoff = read_spef(arguments.signoff_spef)
    print(f"nets: reading routes of {arguments.def_file}")
    routes = read_routes(arguments.def_file)
    common = sorted(set(flow) & set(signoff) & set(routes))
    print(f"nets: {len(flow)} nets in the flow's file, {len(signoff)} in sign-off's, {len(common)} routed in both")

    # Ratios over every net and over long nets
    length = {net: sum(routes[net][0].values()) for net in common}
    for label, chosen in (("all nets", common), ("nets over 200 um", [net for net in common if length[net] > 200.0])):
        print(f"nets: {label} ({len(chosen)})")
        for index, quantity in enumerate(["total capacitance", "grounded capacitance", "coupling capacitance",
                                          "resistance"]):
            flow_sum = sum(flow[net][index] for net in chosen)
            signoff_sum = sum(signoff[net][index] for net in chosen)
            ratios = [flow[net][index] / signoff[net][index] for net in chosen if signoff[net][index] > 0]
            unit = "ohm" if quantity == "resistance" else "pF"
            print(f"  {quantity:22s} flow {flow_sum:12.4f} {unit}, sign-off {signoff_sum:12.4f} {unit}, "
                  f"ratio of sums {flow_sum / signoff_sum:.3f}, median ratio {statistics.median(ratios):.3f}")

    # Unit values by layer, fitted on nets that are mostly wire
    chosen = [net for net in common if length[net] > 100.0]
    capacitance_rows = [[routes[net][0][layer] for layer in METALS] for net in chosen]
    resistance_rows = [[routes[net][0][layer] for layer in METALS] + [routes[net][1][cut] for cut in CUTS]
                       for net in chosen]
    print(f"nets: fit by layer over {len(chosen)} nets over 100 um (pF/um and ohm/um, ohm a cut)")
    fits = {}
    for label, nets in (("flow", flow), ("sign-off", signoff)):
        fits[label] = (fit(capacitance_rows, [nets[net][0] for net in chosen]),
                       fit(resistance_rows, [nets[net][3] for net in chosen]))
    print(f"  {'layer':8s} {'C flow':>12s} {'C sign-off':>12s} {'ratio':>6s} {'R flow':>9s} {'R sign-off':>10s} "
          f"{'ratio':>6s} {'wire um':>10s}")
    for index, layer in enumerate(METALS):
        total = sum(routes[net][0][layer] for net in chosen)
        c_flow, c_signoff = fits["flow"][0][index], fits["sign-off"][0][index]
        r_flow, r_signoff = fits["flow"][1][index], fits["sign-off"][1][index]
        print(f"  {layer:8s} {c_flow:12.4e} {c_signoff:12.4e} {c_flow / c_signoff:6.3f} {r_flow:9.4f} {r_signoff:10.4f} "
              f"{r_flow / r_signoff:6.3f} {total:10.0f}")
    for index, cut in enumerate(CUTS):
        total = sum(routes[net][1][cut] for net in chosen)
        r_flow, r_signoff = fits["flow"][1][len(METALS) + index], fits["sign-off"][1][len(METALS) + index]
        print(f"  {cut:8s} {'':12s} {'':12s} {'':6s} {r_flow:9.3f} {r_signoff:10.3f} {'':6s} {total:10d}")

    # Whole nets per um of routed wire, vias included, by use
    print("nets: whole nets over 100 um per um of routed wire, vias included")
    for use in ("SIGNAL", "CLOCK"):
        nets = [net for net in chosen if routes[net][2] == use]
        if not nets:
            raise SystemExit(f"{arguments.def_file}: no routed {use.lower()} nets over 100 um")
        total = sum(length[net] for net in nets)
        vias = sum(sum(routes[net][1].values()) for net in nets)
        for label, values in (("flow", flow), ("sign-off", signoff)):
            print(f"  {use.lower():6s} {label:8s} {len(nets):6d} nets, {total:10.0f} um, {vias / total:.3f} vias/um, "
                  f"{sum(values[net][3] for net in nets) / total:.4f} ohm/um, "
                  f"{sum(values[net][0] for net in nets) / total:.4e} pF/um")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="join two sessions' setup ends")
    table.add_argument("--flow", required=True, help="ends timed on the flow's extraction")
    table.add_argument("--reference", required=True, help="ends timed on sign-off's extraction")
    table.add_argument("--signoff-report", help="sign-off's timing facts (sta.tsv), for a check of the reference")
    table.add_argument("--count", type=int, default=200)
    table.add_argument("--limit", type=float, default=0.1, help="difference to count ends beyond, ns")
    table.add_argument("--out", required=True)
    nets = commands.add_parser("nets", help="compare two SPEF files net by net")
    nets.add_argument("--flow-spef", required=True)
    nets.add_argument("--signoff-spef", required=True)
    nets.add_argument("--def-file", required=True)
    arguments = parser.parse_args()
    if arguments.command == "table":
        return make_table(arguments)
    return compare_nets(arguments)


if __name__ == "__main__":
    sys.exit(main())
