"""Late and early timing models of one corner, never optimistic against the block.

Usage: model_bounds.py RAW_LIB PORTS CORNER OUT_DIR

RAW_LIB is the model that write_timing_model gives at CORNER. It leaves out
the SDC's derates and carries one clock-to-output arc, the late one. PORTS
is the block's own port timing at CORNER with the derates (views.tcl): for
inputs the setup and hold that data needs at the pin, for outputs the late
and early clock-to-output into the SDC's load.

Two libraries are written, for a timer that reads a max and a min library:
  phlox_sed_CORNER_late.lib   setup and hold at least the block's, and the
                              clock-to-output at least the block's late one;
  phlox_sed_CORNER_early.lib  the same setup and hold, and the
                              clock-to-output at most the block's early one.
A constraint below the block's is raised to it. A clock-to-output table is
moved as a whole by the difference at the load that a timer looks it up
at, the SDC's load plus the model pin's own capacitance, so that its slope
stays the one that write_timing_model computed. A port that has a figure on
one side only (model or block) stops the script.
"""
import math
import re
import sys

raw_lib, ports_file, corner, out_dir = sys.argv[1:]

# Rounding: values are written to 5 decimals and read back by interpolation,
# so every move is rounded outwards to 0.01 ps and 0.01 ps is added.
STEP = 0.01


def up(value):
    return math.ceil(value / STEP) * STEP + STEP


def down(value):
    return math.floor(value / STEP) * STEP - STEP


# BLOCK FIGURES
block, loads = {}, {}
for line in open(ports_file):
    words = line.split()
    if len(words) == 3 and words[1] == "load":
        loads[words[0]] = float(words[2])
    elif len(words) == 4 and words[1] in ("setup", "hold", "max", "min") and words[2] in ("rise", "fall"):
        block[(words[0], words[1], words[2])] = float(words[3])
    else:
        sys.exit(f"model_bounds.py: cannot read '{line.strip()}' in {ports_file}")
if not block:
    sys.exit(f"model_bounds.py: {ports_file} has no port figures")


def interpolate(index, values, load):
    if len(index) == 1:
        return values[0]
    for i in range(1, len(index)):
        if load <= index[i] or i == len(index) - 1:
            low, high = index[i - 1], index[i]
            return values[i - 1] + (values[i] - values[i - 1]) * (load - low) / (high - low)


def floats(text):
    return [float(word) for word in text.replace('"', "").split(",")]


TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


def bound(kind):
    """The raw model's text with each figure bounded for a late or an early model."""
    lines = open(raw_lib).read().split("\n")
    out, used, moves, capacitance = [], set(), [], {}
    pin = timing_type = table = index = None
    for line in lines:
        match = re.match(r"\s*library \((\w+)\) \{", line)
        if match:
            line = line.replace(match.group(1), f"{match.group(1)}_{kind}")
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\) \{", line):
            timing_type = table = index = None
        match = re.match(r"\s*capacitance : ([\d.]+);", line)
        if match and pin:
            capacitance[pin] = float(match.group(1))
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(\w+)\((?:scalar|\w+)\) \{", line)
        if match and match.group(1) in TABLES:
            table, index = match.group(1), None
        match = re.match(r'(\s*)index_1\((".*")\);', line)
        if match and table:
            index = floats(match.group(2))
        match = re.match(r'(\s*)values\((".*")\);', line)
        if match and table and timing_type in ("setup_rising", "hold_rising", "rising_edge"):
            values = floats(match.group(2))
            edge = TABLES[table]
            if timing_type in CHECKS:
                check = CHECKS[timing_type]
                if len(values) != 1:
                    sys.exit(f"model_bounds.py: {pin} {check} {edge} is a table, and only scalar constraints are handled")
                key = (pin, check, edge)
                if key not in block:
                    sys.exit(f"model_bounds.py: the model has {pin} {check} {edge}, the block does not")
                model = values[0]
                new = max(model, up(block[key]))
                values = [new]
            else:
                check = "max" if kind == "late" else "min"
                key = (pin, check, edge)
                if key not in block or pin not in loads:
                    sys.exit(f"model_bounds.py: the model has {pin} clock-to-output {edge}, the block has no {check} figure")
                model = interpolate(index or [0.0], values, loads[pin] + capacitance.get(pin, 0.0))
                if kind == "late":
                    shift = up(block[key] - model) if model < block[key] else 0.0
                else:
                    shift = down(block[key] - model) if model > block[key] else 0.0
                values = [value + shift for value in values]
                new = model + shift
            used.add(key)
            moves.append((pin, check, edge, model, new, block[key]))
            line = f'{match.group(1)}values("{",".join(f"{value:.5f}" for value in values)}");'
            table = None
        out.append(line)
    wanted = {key for key in block if key[1] in ("setup", "hold", "max" if kind == "late" else "min")}
    missing = sorted(wanted - used)
    if missing:
        sys.exit(f"model_bounds.py: the {kind} model has no arc for {len(missing)} block figures, "
                 f"first {' '.join(missing[0])}")
    return out, moves


for kind in ("late", "early"):
    text, moves = bound(kind)
    path = f"{out_dir}/phlox_sed_{corner}_{kind}.lib"
    with open(path, "w") as handle:
        handle.write(f"/* Generated by make views (flow/scripts/model_bounds.py), do not edit. */\n")
        handle.write(f"/* The {kind} timing model at {corner}: read it as the "
                     f"{'max' if kind == 'late' else 'min'} library of the corner. */\n")
        handle.write("\n".join(text))
    raised = sum(1 for move in moves if abs(move[4] - move[3]) > 1e-9)
    print(f"wrote {path}: {len(moves)} figures, {raised} moved to the block's")
