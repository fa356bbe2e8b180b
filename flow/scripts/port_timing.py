import sys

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


# PORT FIGURES
# views.tcl writes the block's, model_readback.tcl the models' as a timer
# reads them (late model as max library, early as min), in one format:
# "port load fF" and "port setup|hold|max|min rise|fall ps".
def port_figures(path):
    figures, loads = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[1] == "load":
            loads[words[0]] = float(words[2])
        elif len(words) == 4 and words[1] in ("setup", "hold", "max", "min") and words[2] in ("rise", "fall"):
            figures[(words[0], words[1], words[2])] = float(words[3])
        else:
            sys.exit(f"port_timing.py: cannot read '{line.strip()}' in {path}")
    if not figures:
        sys.exit(f"port_timing.py: {path} has no port figures")
    return figures, loads


# MODELS AGAINST THE BLOCK
# The models are safe where they ask at least the block's setup and hold and
# give at least its late and at most its early clock-to-output. The margin is
# the models' distance from the block in the safe direction, so a negative
# margin is optimistic.
FIGURES = [("setup", "setup", 1), ("hold", "hold", 1), ("max", "clk-to-out late", 1), ("min", "clk-to-out early", -1)]
rows = ["# Port timing of the late and early Liberty models against the block, in ps, at each corner. The",
        "# models are read by OpenSTA as the max (late) and min (early) library of the corner, with a",
        "# propagated clock. Inputs: the setup and hold that data needs at the pin. Outputs: clock-to-output",
        "# into the SDC's load. Both count from core_clk at its pin. The block is timed on its netlist and",
        "# SPEF with the SDC's derates, without port drivers. Each row gives the group's worst port: the",
        "# models' figure, the block's, and the margin in the safe direction.",
        f"{'port group':24}{'corner':8}{'figure':18}{'model':>9}{'block':>9}{'margin':>9}"]
optimistic, judged = [], 0
for corner in ("SS", "TT", "FF"):
    block, _ = port_figures(f"{work}/ports_{corner}.txt")
    model, _ = port_figures(f"{work}/model_ports_{corner}.txt")
    for key in sorted(set(block) ^ set(model)):
        sys.exit(f"port_timing.py: {' '.join(key)} at {corner} is timed in the {'block' if key in block else 'models'} only")
    worst = {}
    for key in sorted(block):
        port, check, edge = key
        sign = dict((figure, sign) for figure, _, sign in FIGURES)[check]
        margin = sign * (model[key] - block[key])
        judged += 1
        if margin < 0:
            optimistic.append(f"{corner} {port} {check} {edge}: model {model[key]:.2f}, block {block[key]:.2f}")
        group = group_of(port)
        if group and ((group, check) not in worst or margin < worst[(group, check)][0]):
            worst[(group, check)] = (margin, model[key], block[key])
    for group, _ in GROUPS:
        for check, label, _ in FIGURES:
            if (group, check) in worst:
                margin, model_value, block_value = worst[(group, check)]
                rows.append(f"{group:24}{corner:8}{label:18}{model_value:9.1f}{block_value:9.1f}{margin:9.1f}")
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
