import sys

EDGES = ("south", "east", "north", "west")
DIRECTIONS = ("input", "output", "inout")
SPACING_EDGES = ("west", "east")
TOLERANCE = 0.001  # um

if len(sys.argv) != 3:
    sys.exit("usage: check_pin_order.py PIN_FILE REFERENCE_PIN_FILE")
built_path, reference_path = sys.argv[1:]


# PIN FILES
# views.tcl writes "port direction edge layer x y width height index" after
# comment lines. Anything else stops the check, since a line read wrongly
# would drop a pin from every comparison below.
def read_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"check_pin_order.py: cannot read {path}: {error.strerror}")
    pins = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        words = line.split()
        try:
            name, direction, edge, layer = words[:4]
            x, y, _, _ = (float(word) for word in words[4:8])
            int(words[8])
            parsed = len(words) == 9 and direction in DIRECTIONS and edge in EDGES
        except (ValueError, IndexError):
            parsed = False
        if not parsed:
            sys.exit(f"check_pin_order.py: cannot read line {number} of {path}: '{line.strip()}'")
        if name in pins:
            sys.exit(f"check_pin_order.py: port {name} is listed twice in {path}")
        pins[name] = {"direction": direction, "edge": edge, "layer": layer, "x": x, "y": y}
    if not pins:
        sys.exit(f"check_pin_order.py: no pins in {path}")
    return pins


built = read_pins(built_path)
reference = read_pins(reference_path)
failed = 0


def result(ok, name, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL':<4} {name:<22} {detail}")
    if not ok:
        failed += 1


def some(names):
    names = sorted(names)
    return ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")


# PORTS
missing = reference.keys() - built.keys()
extra = built.keys() - reference.keys()
detail = f"{len(built)} ports, reference {len(reference)}"
if missing:
    detail += f", missing {some(missing)}"
if extra:
    detail += f", not in the reference {some(extra)}"
result(not missing and not extra, "ports", detail)

common = built.keys() & reference.keys()
for field in ("direction", "edge", "layer"):
    differ = [name for name in common if built[name][field] != reference[name][field]]
    detail = f"{len(common) - len(differ)} of {len(common)} ports as in the reference"
    if differ:
        first = sorted(differ)[0]
        detail += f", differ: {some(differ)} ({first} {built[first][field]}, reference {reference[first][field]})"
    result(not differ, f"{field}s", detail)


# ORDER ALONG EACH EDGE
# Pins are counted west to east on the south and north edges, south to
# north on the west and east edges.
def along_edge(pins, edge):
    axis = "x" if edge in ("south", "north") else "y"
    names = sorted((pin[axis], name) for name, pin in pins.items() if pin["edge"] == edge)
    return [name for _, name in names], [position for position, _ in names]


for edge in EDGES:
    order, positions = along_edge(built, edge)
    reference_order, reference_positions = along_edge(reference, edge)
    if not order and not reference_order:
        continue
    detail = f"{len(order)} pins, reference {len(reference_order)}"
    if order != reference_order:
        place = next((index for index, (a, b) in enumerate(zip(order, reference_order)) if a != b),
                     min(len(order), len(reference_order)))
        found = order[place] if place < len(order) else "end of edge"
        expected = reference_order[place] if place < len(reference_order) else "end of edge"
        detail += f", pin {place} is {found}, reference {expected}"
    result(order == reference_order, f"order {edge}", detail)

    # The derivative's south edge is shorter than the release's, so its
    # pins keep the release's order but not its spacing.
    if edge not in SPACING_EDGES:
        continue
    gaps = [b - a for a, b in zip(positions, positions[1:])]
    reference_gaps = [b - a for a, b in zip(reference_positions, reference_positions[1:])]
    detail = f"{len(gaps)} gaps, reference {len(reference_gaps)}"
    ok = len(gaps) == len(reference_gaps)
    for index, (gap, reference_gap) in enumerate(zip(gaps, reference_gaps)):
        if abs(gap - reference_gap) > TOLERANCE:
            ok = False
            detail += (f", {order[index]} to {order[index + 1]} {gap:.3f} um,"
                       f" reference {reference_gap:.3f} um")
            break
    if ok:
        detail += ", gaps " + " and ".join(f"{gap:.3f}" for gap in sorted({round(gap, 3) for gap in gaps})) + " um"
    result(ok, f"spacing {edge}", detail)

if failed:
    print(f"check_pin_order.py: FAILED, {failed} checks of {built_path} against {reference_path}")
    sys.exit(1)
print(f"check_pin_order.py: PASS, {built_path} keeps the pin order of {reference_path}")
