"""Reader for the placed components and nets of a DEF, with cell sizes from LEF."""

import csv
import re


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and pin and words[0] == "USE":
                    if words[1] in ("POWER", "GROUND"):
                        pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
    return sizes, classes, pins


def read_def(path):
    """Return units, die box, components {name: (master, x, y, orient, status)} and nets {name: [(inst, pin)]}."""
    text = open(path, errors="replace").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient, status)
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name = re.search(r"-\s+(\S+)", statement).group(1)
            components[name.replace("\\", "")] = (re.search(r"-\s+\S+\s+(\S+)", statement).group(1), None, None, None, "UNPLACED")
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", statement)
            if not match:
                continue
            head = statement.split("+")[0]
            nets[match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return units, die, components, nets


USED_FIELDS = ["cell", "master", "group", "x_um", "y_um", "function", "distance_um"]


def read_used_spares(path, components, units):
    """Return the ECO's used spare cells {name: row} that match the DEF, and the faults of the list."""
    faults = []
    used = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != USED_FIELDS:
            return used, [f"{path}: header {header} is not {','.join(USED_FIELDS)}"]
        for number, fields in enumerate(reader, start=2):
            if not fields:
                continue
            if len(fields) != len(USED_FIELDS):
                faults.append(f"{path} line {number}: {len(fields)} fields, not {len(USED_FIELDS)}")
                continue
            row = dict(zip(USED_FIELDS, fields))
            name = row["cell"]
            try:
                x, y, distance = float(row["x_um"]), float(row["y_um"]), float(row["distance_um"])
            except ValueError:
                faults.append(f"{path} line {number}: x_um, y_um or distance_um of {name} is not a number")
                continue
            if name in used:
                faults.append(f"{name} is listed twice")
            elif name not in components:
                faults.append(f"{name} is on the list but not in the DEF")
            elif not name.startswith("spare_"):
                faults.append(f"{name} is on the list but is not a spare cell")
            elif row["master"].startswith("sg13g2_tie"):
                faults.append(f"{name} is on the list but is a tie cell")
            elif components[name][0] != row["master"]:
                faults.append(f"{name} is listed as {row['master']} but is {components[name][0]}")
            elif row["group"] != "_".join(name.split("_")[:2]):
                faults.append(f"{name} is listed in group {row['group']}")
            elif components[name][1] is None or abs(components[name][1] / units - x) > 0.01 \
                    or abs(components[name][2] / units - y) > 0.01:
                faults.append(f"{name} is listed at {x} {y} um, not at its place in the DEF")
            elif not row["function"].strip() or distance < 0:
                faults.append(f"{name} has no function or a negative distance")
            else:
                used[name] = row
    return used, faults
