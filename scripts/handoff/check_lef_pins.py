#!/usr/bin/env python3
# LEF abstract pin check

import argparse
import re
import sys

EDGE_AXES = {
    "south": ("x", False),
    "north": ("x", False),
    "west": ("y", True),
}
TOLERANCE = 0.0005


def read_text(path):
    with open(path) as handle:
        return handle.read()


def read_spec(path):
    text = read_text(path)
    outline = re.search(r"The block is ([\d.]+) x ([\d.]+) um", text)
    layers = re.search(r"North and south pins are on (M\d+) and west pins on (M\d+), "
                       r"at a pitch of ([\d.]+) um or wider", text)
    section = re.search(r"\nPin order\n~+\n(.*?)\n\S[^\n]*\n[-~=]+\n", text, re.S)
    if not (outline and layers and section):
        raise ValueError(f"{path}: no outline, pin layers or Pin order table")
    order = {}
    for edge, direction, names in re.findall(
            r"\* - (\w+), (\w+ to \w+)\n\s+- (.*)", section.group(1)):
        order[edge] = re.findall(r"``(\w+)``", names)
    if set(order) != set(EDGE_AXES):
        raise ValueError(f"{path}: Pin order table lists {sorted(order)}")
    return {
        "size": (float(outline.group(1)), float(outline.group(2))),
        "layers": {"south": layers.group(1), "north": layers.group(1), "west": layers.group(2)},
        "pitch": float(layers.group(3)),
        "order": order,
    }


def read_lef(text):
    macro = re.search(r"MACRO (\S+)\n(.*?)\nEND \1(?=\n)", text, re.S)
    if not macro:
        raise ValueError("no MACRO in the LEF")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise ValueError("no SIZE in the LEF")
    pins = {}
    for name, pin_body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", body, re.S):
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    section = re.search(r"\nPINS \d+ ;\n(.*?)\nEND PINS", text, re.S)
    if not (units and die and section):
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS")
    x1, y1, x2, y2 = (int(value) / int(units.group(1)) for value in die.groups())
    ports = set(re.findall(r"^\s*- (\S+) \+ NET", section.group(1), re.M))
    return (x2 - x1, y2 - y1), ports


# Edit the LEF text as a bad case says
def apply_case(text, path):
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "swap":
            pattern = r"(\n  PIN {0}\n(?:(?!    PORT\n).)*?)(    PORT\n.*?\n    END\n)(  END {0}\n)"
            first = re.search(pattern.format(re.escape(words[1])), text, re.S)
            second = re.search(pattern.format(re.escape(words[2])), text, re.S)
            text = text.replace(first.group(0), first.group(1) + second.group(2) + first.group(3))
            text = text.replace(second.group(0), second.group(1) + first.group(2) + second.group(3))
        elif words[0] == "size":
            text = re.sub(r"SIZE [\d.]+ BY [\d.]+ ;", f"SIZE {words[1]} BY {words[2]} ;", text)
        elif words[0] == "drop":
            text = re.sub(r"\n  PIN {0}\n.*?\n  END {0}\n".format(re.escape(words[1])), "\n", text,
                          flags=re.S)
        else:
            raise ValueError(f"{path}: unknown edit {words[0]}")
        print(f"case: {line.strip()}")
    return text


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--case")
    args = parser.parse_args()

    results = []

    def report(passed, message):
        results.append(passed)
        print(("PASS " if passed else "FAIL ") + message)

    spec = read_spec(args.spec)
    text = read_text(args.lef)
    if args.case:
        text = apply_case(text, args.case)
    macro, size, pins = read_lef(text)
    die, ports = read_def(args.def_file)
    print(f"lef check: {macro}, {len(pins)} pins, size {size[0]} x {size[1]} um")

    # Compare the pins with the ports of the DEF
    missing = sorted(ports - set(pins))
    extra = sorted(set(pins) - ports)
    message = f"{len(pins)} pins against {len(ports)} DEF ports"
    if missing:
        message += f", missing: {' '.join(missing[:8])}"
    if extra:
        message += f", not in the DEF: {' '.join(extra[:8])}"
    report(not missing and not extra, message)

    # Compare the size with the die and the frozen outline
    for label, expected in (("die", die), ("outline", spec["size"])):
        same = all(abs(a - b) < TOLERANCE for a, b in zip(size, expected))
        report(same, f"size {size[0]} x {size[1]} um against the {label} {expected[0]} x {expected[1]} um")

    # Check the supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found = name in pins and pins[name]["use"] == use and pins[name]["shapes"]
        report(bool(found), f"{name} is a {use} pin with shapes")

    # Find the edge of every signal pin
    width, height = size
    edges = {}
    signals = [name for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")]
    for name in signals:
        shapes = pins[name]["shapes"]
        if len(shapes) != 1:
            report(False, f"{name} has {len(shapes)} shapes, expected 1")
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        touching = [edge for edge, hit in (("south", y1 < TOLERANCE), ("north", y2 > height - TOLERANCE),
                                           ("west", x1 < TOLERANCE), ("east", x2 > width - TOLERANCE)) if hit]
        edges[name] = (touching[0] if len(touching) == 1 else None, layer, (x1 + x2) / 2, (y1 + y2) / 2)

    # Hold each group to its edge, order and layer
    expected_edge = {group: edge for edge, groups in spec["order"].items() for group in groups}
    for name in signals:
        if group_of(name) not in expected_edge:
            report(False, f"{name} is in no group of the Pin order table")
    for edge, groups in spec["order"].items():
        axis, descending = EDGE_AXES[edge]
        members = [name for name in signals if expected_edge.get(group_of(name)) == edge]
        misplaced = [name for name in members if name not in edges or edges[name][0] != edge]
        if misplaced:
            report(False, f"{edge}: {len(misplaced)} of {len(members)} pins off the edge: {' '.join(misplaced[:8])}")
        else:
            report(True, f"{edge}: {len(members)} pins on the edge")
        missing = [group for group in groups if not any(group_of(name) == group for name in members)]
        if missing:
            report(False, f"{edge}: no pins for {' '.join(missing)}")
        placed = [name for name in members if name in edges and edges[name][0] == edge]
        coordinate = 2 if axis == "x" else 3
        placed.sort(key=lambda name: edges[name][coordinate], reverse=descending)
        expected = sorted(placed, key=lambda name: (groups.index(group_of(name)), bit_of(name)))
        wrong = [(index, got, want) for index, (got, want) in enumerate(zip(placed, expected)) if got != want]
        if wrong:
            index, got, want = wrong[0]
            report(False, f"{edge}: {len(wrong)} pins out of order, first at position {index}: {got} where {want} belongs")
        else:
            report(True, f"{edge}: {' '.join(groups)} in order, bits ascending")
        if not placed:
            continue
        layers = sorted({edges[name][1] for name in placed})
        report(layers == [spec["layers"][edge]], f"{edge}: pins on {' '.join(layers)}, expected {spec['layers'][edge]}")
        positions = [edges[name][coordinate] for name in placed]
        gaps = [abs(b - a) for a, b in zip(positions, positions[1:])]
        if gaps:
            report(min(gaps) > spec["pitch"] - TOLERANCE, f"{edge}: narrowest pitch {min(gaps):.3f} um, at least {spec['pitch']} um")

    failed = results.count(False)
    print(f"lef check: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL lef check could not run: {error}")
        print("lef check: 0 passed, 1 failed")
        sys.exit(1)
