"""Reader for the placed components and nets of a DEF, with cell sizes from LEF."""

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
