import re
import sys
from bisect import bisect_left

work, views, sdc_report = sys.argv[1:]

GROUPS = [
    ("obs_tdata", ["obs_tdata"]),
    ("obs_tvalid/tlast/tuser", ["obs_tvalid", "obs_tlast", "obs_tuser"]),
    ("obs_tready", ["obs_tready"]),
    ("ref_tdata", ["ref_tdata"]),
    ("ref_tvalid/tlast", ["ref_tvalid", "ref_tlast"]),
    ("ref_tready", ["ref_tready"]),
    ("rpt_tready", ["rpt_tready"]),
    ("rpt_tdata", ["rpt_tdata"]),
    ("rpt_tvalid/tlast/tuser", ["rpt_tvalid", "rpt_tlast", "rpt_tuser"]),
    ("rst_n", ["rst_n"]),
    ("scan_in", ["scan_in"]),
    ("scan_out", ["scan_out"]),
]
UNGROUPED = {"core_clk", "scan_en"}


def group_of(port):
    base = port.split("[")[0]
    for label, members in GROUPS:
        if base in members:
            return label
    if base not in UNGROUPED:
        sys.exit(f"port_timing.py: port {port} is in no group")
    return None


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []


def parse_liberty(path):
    text = open(path).read().replace("\\\n", " ")
    tokens = re.findall(r'/\*.*?\*/|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text, re.S)
    tokens = [token for token in tokens if not token.startswith("/*")]
    position = 0

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                group.attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
                continue
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, args)
                position += 1
                statements(child)
                position += 1
                group.groups.append(child)
            else:
                group.attributes[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1

    top = Group("file", [])
    statements(top)
    return top.groups[0]


def numbers(group, name):
    value = group.attributes[name]
    return [float(word) for word in ",".join(value).split(",")]


def table_at(group, load):
    loads, delays = numbers(group, "index_1"), numbers(group, "values")
    if len(loads) == 1:
        return delays[0]
    index = min(max(bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[index - 1], loads[index]
    return delays[index - 1] + (delays[index] - delays[index - 1]) * (load - low) / (high - low)


def model_figures(path, loads):
    """{port: {figure: [values]}} from the model's arcs against core_clk."""
    figures = {}
    cell = next(group for group in parse_liberty(path).groups if group.kind == "cell")
    pins = [group for group in cell.groups if group.kind == "pin"]
    for bus in (group for group in cell.groups if group.kind == "bus"):
        pins += [group for group in bus.groups if group.kind == "pin"]
    for pin in pins:
        port = pin.args[0]
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            tables = {group.kind: group for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                for table in ("rise_constraint", "fall_constraint"):
                    figures.setdefault(port, {}).setdefault(kind.split("_")[0], []).append(numbers(tables[table], "values")[0])
            elif kind == "rising_edge":
                # The model has one clock-to-output arc, the late one, which
                # the top level also takes for hold.
                for table in ("cell_rise", "cell_fall"):
                    delay = table_at(tables[table], loads[port])
                    figures.setdefault(port, {}).setdefault("max", []).append(delay)
                    figures.setdefault(port, {}).setdefault("min", []).append(delay)
    return figures


# BLOCK
def block_figures(path):
    figures, loads = {}, {}
    for line in open(path):
        words = line.split()
        if words[1] == "load":
            loads[words[0]] = float(words[2])
        else:
            figures.setdefault(words[0], {}).setdefault(words[1], []).append(float(words[3]))
    return figures, loads


# Setup and hold needs and the late clock-to-output are worst at their
# largest, the early clock-to-output and any slack at its smallest.
WORST = {"setup": max, "hold": max, "max": max, "min": min}


def by_group(figures, worst=WORST):
    grouped = {}
    for port, checks in figures.items():
        label = group_of(port)
        if label:
            for check, values in checks.items():
                grouped.setdefault(label, {}).setdefault(check, []).extend(values)
    return {label: {check: worst[check](values) for check, values in checks.items()}
            for label, checks in grouped.items()}


# MODEL AGAINST BLOCK
rows = ["# Port timing of the Liberty models against the block, in ps. Inputs: the setup and hold that",
        "# data needs at the pin. Outputs: clock-to-output into the SDC's load. Both count from core_clk",
        "# at its pin. The block is timed on its netlist and SPEF with the SDC's derates, without port",
        "# drivers. A model's min clock-to-output is its only arc, the late one.",
        f"{'port group':24}{'corner':8}{'figure':8}{'model':>9}{'block':>9}{'model-block':>13}"]
for corner in ("SS", "FF"):
    block, loads = block_figures(f"{work}/ports_{corner}.txt")
    model = by_group(model_figures(f"{views}/phlox_sed_{corner}.lib", loads))
    block = by_group(block)
    for label, _ in GROUPS:
        if label not in block or label not in model or set(block[label]) != set(model[label]):
            sys.exit(f"port_timing.py: {label} at {corner} lacks figures in the model or the block")
        for check in ("setup", "hold", "max", "min"):
            if check in block[label]:
                model_value, block_value = model[label][check], block[label][check]
                rows.append(f"{label:24}{corner:8}{check:8}{model_value:9.1f}{block_value:9.1f}"
                            f"{model_value - block_value:13.1f}")
with open(f"{views}/port_timing.txt", "w") as out:
    out.write("\n".join(rows) + "\n")
print("\n".join(rows))
print(f"wrote {views}/port_timing.txt")


# HAND-OFF SDC AGAINST THE FLOW'S
def slacks(path):
    mean, found = None, {}
    for line in open(path):
        words = line.split()
        if words[0] == "mean":
            mean = float(words[2])
        else:
            found.setdefault(words[0], {})[words[1]] = [float(words[2])]
    return mean, by_group(found, {"setup": min, "hold": min})


rows = ["# Worst port slack in ps with the flow's SDC (reference register) and the hand-off SDC (plain numbers).",
        f"{'mode':7}{'corner':8}{'port group':24}{'check':7}{'flow':>9}{'hand-off':>10}{'difference':>12}"]
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        flow_mean, flow = slacks(f"{work}/timing_{mode}_{corner}_constraints.txt")
        view_mean, view = slacks(f"{work}/timing_{mode}_{corner}_views.txt")
        rows.append(f"# {mode} {corner}: mean arrival {flow_mean:.2f} ps with the flow's SDC, {view_mean:.2f} ps with the hand-off SDC")
        for label, _ in GROUPS:
            for check in ("setup", "hold"):
                if check in flow.get(label, {}) or check in view.get(label, {}):
                    if check not in flow.get(label, {}) or check not in view.get(label, {}):
                        sys.exit(f"port_timing.py: {label} {check} is timed by one SDC only ({mode} {corner})")
                    one, other = flow[label][check], view[label][check]
                    rows.append(f"{mode:7}{corner:8}{label:24}{check:7}{one:9.1f}{other:10.1f}{other - one:12.1f}")
with open(sdc_report, "w") as out:
    out.write("\n".join(rows) + "\n")
print(f"wrote {sdc_report}")
