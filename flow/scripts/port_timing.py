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


def model_figures(path, loads, delay):
    """{(port, check, edge): value} of a model: setup and hold constraints,
    and its clock-to-output into the SDC's load as the figure `delay`."""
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
                for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    values = numbers(tables[table], "values")
                    if len(values) != 1:
                        sys.exit(f"port_timing.py: {port} {kind} {edge} in {path} is not a scalar")
                    figures[(port, kind.split("_")[0], edge)] = values[0]
            elif kind == "rising_edge":
                if port not in loads:
                    sys.exit(f"port_timing.py: {port} has a clock-to-output arc in {path} and no load in the block's figures")
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    figures[(port, delay, edge)] = table_at(tables[table], loads[port])
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                sys.exit(f"port_timing.py: {port} has an arc of type {kind} in {path}, which is not judged")
    return figures


# BLOCK
def block_figures(path):
    figures, loads = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[1] == "load":
            loads[words[0]] = float(words[2])
        elif len(words) == 4:
            figures[(words[0], words[1], words[2])] = float(words[3])
        else:
            sys.exit(f"port_timing.py: cannot read '{line.strip()}' in {path}")
    return figures, loads


# MODELS AGAINST THE BLOCK
# A model is safe where it asks at least the block's setup and hold, gives at
# least the block's late clock-to-output (late model) and at most the
# block's early one (early model). The margin is the model's distance from
# the block in the safe direction, so a negative margin is optimistic.
FIGURES = [("setup", "late", "setup", 1), ("hold", "late", "hold", 1),
           ("setup", "early", "setup", 1), ("hold", "early", "hold", 1),
           ("max", "late", "clk-to-out late", 1), ("min", "early", "clk-to-out early", -1)]
rows = ["# Port timing of the late and early Liberty models against the block, in ps. Inputs: the setup and",
        "# hold that data needs at the pin. Outputs: clock-to-output into the SDC's load. Both count from",
        "# core_clk at its pin. The block is timed on its netlist and SPEF with the SDC's derates, without",
        "# port drivers. Each row gives the group's worst port: the model's figure, the block's, and the",
        "# margin in the safe direction (model minus block; block minus model for the early clock-to-output).",
        f"{'port group':24}{'corner':8}{'model':7}{'figure':18}{'model':>9}{'block':>9}{'margin':>9}"]
optimistic, judged = [], 0
for corner in ("SS", "TT", "FF"):
    block, loads = block_figures(f"{work}/ports_{corner}.txt")
    models = {kind: model_figures(f"{views}/phlox_sed_{corner}_{kind}.lib", loads, "max" if kind == "late" else "min")
              for kind in ("late", "early")}
    worst = {}
    for check, kind, label, sign in FIGURES:
        model = models[kind]
        keys = {key for key in block if key[1] == check} | {key for key in model if key[1] == check}
        for key in sorted(keys):
            if key not in block or key not in model:
                sys.exit(f"port_timing.py: {' '.join(key)} at {corner} is in the "
                         f"{'block' if key in block else kind + ' model'} only")
            margin = sign * (model[key] - block[key])
            judged += 1
            if margin < 0:
                optimistic.append(f"{corner} {kind} {' '.join(key)}: model {model[key]:.2f}, block {block[key]:.2f}")
            group = group_of(key[0])
            if group:
                entry = (margin, model[key], block[key])
                if (group, kind, label) not in worst or margin < worst[(group, kind, label)][0]:
                    worst[(group, kind, label)] = entry
    for group, _ in GROUPS:
        for check, kind, label, sign in FIGURES:
            if (group, kind, label) in worst:
                margin, model_value, block_value = worst[(group, kind, label)]
                rows.append(f"{group:24}{corner:8}{kind:7}{label:18}{model_value:9.1f}{block_value:9.1f}{margin:9.1f}")
rows.append(f"# {judged} figures judged, {len(optimistic)} optimistic")
with open(f"{views}/port_timing.txt", "w") as out:
    out.write("\n".join(rows) + "\n")
print("\n".join(rows))
print(f"wrote {views}/port_timing.txt")
if optimistic:
    print("\n".join(optimistic[:20]))
    sys.exit(f"port_timing.py: {len(optimistic)} model figures are optimistic against the block")


# HAND-OFF SDC AGAINST THE FLOW'S
def by_group(figures, worst):
    grouped = {}
    for port, checks in figures.items():
        label = group_of(port)
        if label:
            for check, values in checks.items():
                grouped.setdefault(label, {}).setdefault(check, []).extend(values)
    return {label: {check: worst[check](values) for check, values in checks.items()}
            for label, checks in grouped.items()}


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
    for corner in ("SS", "TT", "FF"):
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
