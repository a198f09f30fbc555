#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLASSES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
CLASS_NAMES = ["total", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
LEVEL_NAMES = {"mc_lane": "mc_lane", "ickworth_mc": "ickworth_mc (own)", "subsystem": "subsystem (top + 4 lanes)"}

# Units by their instance prefix, in the order of the tables
UNITS = {
    "mc_lane": [
        ("u_tag_store", "tag store"),
        ("u_cache_ref", "reference cache"),
        ("u_cache_bg", "background cache"),
        ("u_fill_write", "fill path"),
        ("u_diff_filter", "filter"),
        ("u_recon", "reconstruction"),
        ("u_rsd_fifo", "residual FIFO"),
        ("u_pix_out", "write path (pixel output)"),
        ("u_win_walk", "window walk"),
        ("u_blk_queue", "block queue"),
        ("u_idle_gate", "idle gate"),
        ("u_slot_gate", "slot gate"),
    ],
    "ickworth_mc": [
        ("u_mv_pred", "motion-vector prediction and row store"),
        ("u_blk_dispatch", "dispatch"),
        ("u_miss_arb", "arbiter"),
        ("u_axi_rd", "read master"),
        ("u_axi_wr", "write master"),
        ("u_wcb_dec", "write buffer, decoded picture"),
        ("u_wcb_bg", "write buffer, background"),
        ("u_pix_merge", "pixel merge"),
        ("u_ring_node", "ring node"),
        ("u_cfg_regs", "configuration registers"),
        ("u_pic_ctrl", "picture control"),
        ("u_syn_in", "syntax input"),
        ("u_res_route", "residual router"),
        ("u_clk_rst", "clock and reset"),
        ("u_pll", "PLL (core supply only)"),
    ],
}
CLOCK_TREE = "clock tree"
SPARES = "spare cells"
SHARED = "nets to four or more units"
REST = "rest"
REGISTER_KINDS = ["behind an RTL gate", "behind an inferred gate", "with an enable", "plain", "spare flops"]
GATE_KINDS = ["idle gate", "slot gate", "inferred", "RTL"]
# Net or pin whose toggles count the level's clock cycles, two a cycle
CLOCK_PINS = {"mc_lane": "clk", "ickworth_mc": "u_pll.CLKOUT"}
# A cell whose output reaches registers of this many units or more is shared logic
SHARED_UNITS = 4


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


# LIBERTY
def liberty_cells(paths):
    """Output pins and kind of each cell: 'sequential', 'clock_gate', 'macro' or 'logic'."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match[1]
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            if depth:
                fail(f"{path}: cell {name} is not closed")
            body = text[start:position]
            outputs = set()
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin[3]):
                    outputs.add(pin[2])
            if re.search(r"clock_gating_integrated_cell", body):
                kind = "clock_gate"
            elif re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body):
                kind = "sequential"
            elif re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(|\bbus\s*\(", body) or len(outputs) > 4:
                kind = "macro"
            else:
                kind = "logic"
            cells[name] = (kind, outputs)
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def power_libraries(run):
    text = read_text(Path(run) / "power" / "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{run}: no library list in power/power.tcl")
    return [ROOT / path for path in re.findall(r"\"([^\"]+)\"", match[1])]


# DEF
def read_def(path):
    """Cell of each component and the (instance, pin) pairs of each net."""
    text = read_text(path)
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    for statement in section[1].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component {statement.strip()[:80]}")
        components[words[1].replace("\\", "")] = words[2]
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no NETS section")
    for statement in section[1].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: unparsed net {statement.strip()[:80]}")
        head = statement.split("+", 1)[0]
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[words[1].replace("\\", "")] = pins
    return components, nets


def bit_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Netlist:
    def __init__(self, def_path, libraries):
        self.components, nets = read_def(def_path)
        self.cells = liberty_cells(libraries)
        self.drives = defaultdict(list)      # instance: sink (instance, pin) pairs of its outputs
        for pins in nets.values():
            drivers = []
            sinks = []
            for instance, pin in pins:
                if instance == "PIN":
                    sinks.append(("PIN", pin))
                    continue
                cell = self.components.get(instance)
                if cell is None:
                    fail(f"{def_path}: net pin on unknown component {instance}")
                kind, outputs = self.cells.get(cell, ("logic", None))
                if outputs is None:
                    if not cell.startswith(("sg13g2_fill", "sg13g2_decap", "TAP", "sg13g2_antennanp")):
                        fail(f"{def_path}: cell {cell} of {instance} is in no Liberty file")
                    continue
                if pin in outputs or bit_base(pin) in outputs:
                    drivers.append(instance)
                else:
                    sinks.append((instance, pin))
            for driver in drivers:
                self.drives[driver] += sinks

    def kind(self, instance):
        cell = self.components[instance]
        return self.cells.get(cell, ("logic", set()))[0]


def unit_of(level, instance):
    for prefix, name in UNITS[level]:
        if instance == prefix or instance.startswith(prefix + "."):
            return name
    if instance in LANES:
        return instance
    if instance.startswith("spare_"):
        return SPARES
    if instance.startswith("clkbuf_"):
        return CLOCK_TREE
    return None


def split(units):
    if len(units) >= SHARED_UNITS:
        return {SHARED: 1.0}
    return {name: 1.0 / len(units) for name in units}


def attribute(level, netlist, behind):
    """Share of each instance's power for each unit. Registers, macros and
    named cells go to their unit, and a clock gate without a unit in its name
    goes with the registers behind it. Other logic follows the registers that
    its output reaches, split evenly between their units, or, where it reaches
    only ports and lanes, the registers that drive it."""
    fixed = {}
    for instance in netlist.components:
        unit = unit_of(level, instance)
        kind = netlist.kind(instance)
        if unit is not None:
            fixed[instance] = {unit: 1.0}
        elif kind == "clock_gate":
            fixed[instance] = split({unit_of(level, register) or REST
                                     for register in behind.get(instance, ())} or {REST})
        elif kind in ("sequential", "macro"):
            fixed[instance] = {REST: 1.0}

    def reached(start, edges, memo):
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in memo:
                continue
            if not expanded:
                stack.append((instance, True))
                for other in edges.get(instance, []):
                    if other != "PIN" and other not in memo and other not in fixed:
                        stack.append((other, False))
                continue
            units = set()
            for other in edges.get(instance, []):
                if other == "PIN":
                    continue
                if other in fixed:
                    units |= set(fixed[other]) - set(LANES)
                else:
                    units |= memo.get(other, set())
            memo[instance] = units
        return memo[start]

    forward = {instance: [sink for sink, _ in sinks] for instance, sinks in netlist.drives.items()}
    backward = defaultdict(list)
    for driver, sinks in netlist.drives.items():
        for sink, _ in sinks:
            backward[sink].append(driver)
    ahead = {}
    before = {}
    shares = {}
    for instance in netlist.components:
        if instance in fixed:
            shares[instance] = fixed[instance]
            continue
        units = reached(instance, forward, ahead) or reached(instance, backward, before)
        shares[instance] = split(units) if units else {REST: 1.0}
    return shares


def read_instances(run):
    rows = {}
    lines = read_text(Path(run) / "power" / "instances.tsv").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                             "total_w"]:
        fail(f"{run}: power/instances.tsv has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{run}: power/instances.tsv line {number} unparsed: {line[:80]}")
        try:
            rows[fields[0]] = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{run}: power/instances.tsv line {number} unparsed: {line[:80]}")
    return rows


def read_report(run):
    report = json.loads(read_text(Path(run) / "report.json"))
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{run}: the power check did not pass")
    figures = {}
    for name in CLASSES + ["workload_ns"]:
        entry = power.get("figures", {}).get(name)
        if entry is None or entry.get("value") is None:
            fail(f"{run}: no figure {name}")
        figures[name] = entry["value"]
    items = {item["name"]: item["text"] for item in power.get("items", [])}
    if "total" not in items:
        fail(f"{run}: no total item in the power check")
    figures["run"] = items["total"]
    # A block's power that the check takes from the block's own run
    figures["counted"] = {}
    for note in power.get("notes", []):
        match = re.fullmatch(r"each (\w+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            figures["counted"][match[1]] = float(match[2])
    return figures


def unit_power(level, netlist, shares, run):
    rows = read_instances(run)
    missing = [name for name in rows if name not in netlist.components and name not in LANES]
    if missing:
        fail(f"{run}: {len(missing)} instances of power/instances.tsv are not in the DEF, such as {missing[0]}")
    units = defaultdict(float)
    lanes = {}
    for instance, values in rows.items():
        if instance in LANES:
            lanes[instance] = [1e3 * value for value in values]
            continue
        for unit, share in shares.get(instance, {REST: 1.0}).items():
            units[unit] += 1e3 * values[3] * share
    return units, lanes


# CLOCK GATES
def gate_name(instance):
    """The RTL or synthesis name of a gate cell. The flow copies a gate for
    its fan-out, so its copies share the name."""
    return re.sub(r"\.u_cell$", "", re.sub(r"_copy\d+$", "", instance))


def gate_kind(gate):
    if gate.startswith("u_idle_gate."):
        return "idle gate"
    if gate.startswith("u_slot_gate"):
        return "slot gate"
    if re.fullmatch(r"clockgate\$_\d+", gate):
        return "inferred"
    return "RTL"


def clock_gates(netlist):
    """Registers clocked by each gate cell, following the clock tree's buffers
    down to the next gate."""
    registers = {}
    for instance in netlist.components:
        if netlist.kind(instance) != "clock_gate":
            continue
        registers[instance] = set()
        stack = [instance]
        seen = set()
        while stack:
            driver = stack.pop()
            for sink, pin in netlist.drives.get(driver, []):
                if sink == "PIN" or sink in seen:
                    continue
                seen.add(sink)
                kind = netlist.kind(sink)
                if kind == "sequential":
                    registers[instance].add(sink)
                elif kind == "logic" and sink.startswith("clkbuf_"):
                    stack.append(sink)
                elif kind == "logic":
                    fail(f"clock gate {instance} reaches logic cell {sink} pin {pin}")
    return registers


def gate_groups(behind):
    """Cells and registers of each gate, its copies counted with it."""
    groups = defaultdict(lambda: ([], set()))
    for cell, registers in behind.items():
        cells, gated = groups[gate_name(cell)]
        cells.append(cell)
        gated |= registers
    return dict(groups)


def below_idle_gate(netlist):
    """Registers and macros that the idle gate's clock reaches through the tree
    and the gates below it, or None without an idle gate."""
    roots = [name for name in netlist.components
             if netlist.kind(name) == "clock_gate" and gate_kind(gate_name(name)) == "idle gate"]
    if not roots:
        return None
    registers = set()
    macros = set()
    stack = list(roots)
    seen = set(roots)
    while stack:
        driver = stack.pop()
        for sink, _ in netlist.drives.get(driver, []):
            if sink == "PIN" or sink in seen:
                continue
            seen.add(sink)
            kind = netlist.kind(sink)
            if kind == "sequential":
                registers.add(sink)
            elif kind == "macro":
                macros.add(sink)
            elif kind == "clock_gate" or sink.startswith("clkbuf_"):
                stack.append(sink)
    return registers, macros


def register_kinds(netlist, behind, rows):
    """Count and power in mW of the registers behind an RTL gate, behind a gate
    that synthesis inferred, with an enable kept as a multiplexer (synthesis
    names them $_DFFE_), plain, and spare. The idle and slot gates do not count,
    since their registers are clocked in every cycle that the lane works."""
    nearest = {}
    for cell, registers in behind.items():
        for register in registers:
            nearest[register] = gate_kind(gate_name(cell))
    kinds = {name: [0, 0.0] for name in REGISTER_KINDS}
    for instance in netlist.components:
        if netlist.kind(instance) != "sequential":
            continue
        if instance.startswith("spare_"):
            kind = "spare flops"
        elif nearest.get(instance) == "RTL":
            kind = "behind an RTL gate"
        elif nearest.get(instance) == "inferred":
            kind = "behind an inferred gate"
        elif re.search(r"\$_S?DFFE_", instance):
            kind = "with an enable"
        else:
            kind = "plain"
        kinds[kind][0] += 1
        kinds[kind][1] += 1e3 * rows.get(instance, [0.0] * 4)[3]
    return kinds


def clock_tree(netlist, rows, libraries):
    """Count, area, leaves and power of the tree builder's cells, and count and
    power of the gate cells."""
    areas = {}
    for path in libraries:
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", read_text(path)):
            areas[match[1]] = float(match[2])
    cells = [name for name in netlist.components if name.startswith("clkbuf_")]
    missing = [name for name in cells if netlist.components[name] not in areas or name not in rows]
    if missing:
        fail(f"clock tree cell {missing[0]} has no area or no power")
    leaves = [name for name in cells if name.startswith("clkbuf_leaf_")]
    area = sum(areas[netlist.components[name]] for name in cells)
    gates = [name for name in netlist.components if netlist.kind(name) == "clock_gate"]
    return (len(cells), round(area), len(leaves), 1e3 * sum(rows[name][0] for name in cells),
            1e3 * sum(rows[name][1] for name in cells), 1e3 * sum(rows[name][0] for name in leaves),
            len(gates), 1e3 * sum(rows.get(name, [0.0] * 4)[3] for name in gates))


# SIGN-OFF ACTIVITY
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(run, wanted):
    """Toggle rate and share of time at 1 of each net or pin that the power
    check annotated and wanted() accepts."""
    found = {}
    for line in read_text(Path(run) / "activity" / "activity.tcl").splitlines():
        match = ACTIVITY_LINE.match(line)
        if not match:
            continue
        name = match[1].replace("\\", "")
        if not wanted(name):
            continue
        try:
            found[name] = (float(match[2]), float(match[3]))
        except ValueError:
            fail(f"{run}: unparsed activity line {line[:80]}")
    return found


def level_activity(level, run):
    clock = CLOCK_PINS[level]
    found = read_activity(run, lambda name: name == clock or name.endswith(".GCLK")
                          or (bool(re.search(r"\$_S?DFFE_", name)) and name.endswith(".Q")))
    if not found.get(clock, (0.0, 0.0))[0]:
        fail(f"{run}: no activity of the clock {clock} in activity/activity.tcl")
    return found


def enable_changes(found, clock, behind, run):
    """Mean and median share of cycles in which a register that holds its value
    through an enable feedback changes its output."""
    gated = {register for cell, registers in behind.items() if gate_kind(gate_name(cell)) in ("RTL", "inferred")
             for register in registers}
    # A clock toggles twice a cycle
    cycles = found[clock][0] / 2.0
    shares = sorted(rate / cycles for name, (rate, _) in found.items() if name.endswith(".Q")
                    and not name.startswith("spare_") and name[:-len(".Q")] not in gated)
    if not shares:
        fail(f"{run}: no activity of registers with an enable in activity/activity.tcl")
    return sum(shares) / len(shares), shares[len(shares) // 2]


def gate_duty(groups, found, clock, run):
    """Share of the level's cycles in which each gate is open. GCLK toggles
    twice in an open cycle, as the clock does in every cycle."""
    duty = {}
    for gate, (cells, _) in groups.items():
        shares = []
        for cell in cells:
            if f"{cell}.GCLK" not in found:
                fail(f"{run}: no activity of {cell}.GCLK in activity/activity.tcl")
            shares.append(found[f"{cell}.GCLK"][0] / found[clock][0])
        duty[gate] = sum(shares) / len(shares)
    return duty


# BASELINE
GENERATOR = "# generated by scripts/power_breakdown.py"
BASELINE_FIELDS = ["table", "level", "workload", "row", "mw"]


def write_baseline(path, generator, values):
    with open(path, "w", newline="") as handle:
        handle.write(generator + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(BASELINE_FIELDS)
        for key, value in values.items():
            writer.writerow(list(key) + [f"{value:.4f}"])


def read_baseline(path):
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith(GENERATOR):
        fail(f"{path}: the first line does not name the generator and its run")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != BASELINE_FIELDS:
        fail(f"{path}: no header {','.join(BASELINE_FIELDS)}")
    values = {}
    for number, row in enumerate(rows[1:], 3):
        try:
            values[tuple(row[:4])] = float(row[4])
        except (IndexError, ValueError):
            fail(f"{path}: line {number} unparsed: {','.join(row)[:80]}")
    return lines[0][2:], values


# TABLES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), line]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(line)
    return "\n".join(out) + "\n"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def change_rows(labels, before, after):
    rows = []
    for label, old, new in zip(labels, before, after):
        # Changes of a unit under 1 uW are noise
        if round(old, 3):
            change = f"{100.0 * (new - old) / old:+.1f}%"
        else:
            change = "new" if round(new, 3) else "none"
        rows.append(list(label) + [f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}", change])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Power by class and unit, clock gates and activity, from sign-off's "
                                     "power runs and the activity probe's counts, as reStructuredText tables.")
    parser.add_argument("--lane-def")
    parser.add_argument("--top-def")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL:WORKLOAD=DIR",
                        help="a sign-off output folder with the power check (LEVEL mc_lane or ickworth_mc); "
                        "the levels that have runs are broken down")
    parser.add_argument("--activity", action="append", default=[], metavar="[lane:]WORKLOAD=JSON",
                        help="the activity probe's counts of the top bench, or with lane: of the lane bench")
    parser.add_argument("--expect-sha256", action="append", default=[], metavar="LEVEL=HEX",
                        help="fail unless the level's DEF has this SHA-256")
    parser.add_argument("--commit", default="", help="commit whose layouts the runs read, for the header")
    parser.add_argument("--before", help="a baseline written by --baseline-out, to compare the paced run with")
    parser.add_argument("--baseline-out", help="write the tables by class and unit to this file as a baseline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = {}
    for entry in args.run:
        match = re.fullmatch(r"(mc_lane|ickworth_mc):(\w+)=(.+)", entry)
        if not match:
            fail(f"unparsed --run {entry}")
        runs[(match[1], match[2])] = match[3]
    levels = [level for level in UNITS if any(key[0] == level for key in runs)]
    if not levels:
        fail("no --run")
    workloads = sorted({workload for _, workload in runs}, key=lambda name: (name != "paced", name))
    for level in levels:
        for workload in workloads:
            if (level, workload) not in runs:
                fail(f"no run for {level} on {workload}")
    defs = {"mc_lane": args.lane_def, "ickworth_mc": args.top_def}
    for level in levels:
        if not defs[level]:
            fail(f"no DEF for {level}")
    top = "ickworth_mc" in levels
    activity = {}
    lane_activity = {}
    for entry in args.activity:
        name, _, path = entry.partition("=")
        if name.startswith("lane:"):
            lane_activity[name[len("lane:"):]] = json.loads(read_text(path))
        else:
            activity[name] = json.loads(read_text(path))
    if (top or activity) and set(activity) != set(workloads) or not set(lane_activity) <= set(workloads):
        fail(f"activity for {sorted(activity)} and lane:{sorted(lane_activity)}, runs for {workloads}")

    digests = {}
    for level in levels:
        read_text(defs[level])
        digests[level] = hashlib.sha256(Path(defs[level]).read_bytes()).hexdigest()
    for entry in args.expect_sha256:
        level, _, digest = entry.partition("=")
        if level not in UNITS:
            fail(f"unparsed --expect-sha256 {entry}")
        if not re.fullmatch(r"[0-9a-f]{64}", digest):
            fail(f"{level}: no SHA-256 to hold the DEF to, got '{digest}'")
        if level in digests and digests[level] != digest:
            fail(f"{level}: the DEF's SHA-256 is {digests[level]}, not {digest}")

    reports = {key: read_report(run) for key, run in runs.items()}

    # UNITS
    unit_tables = []
    unit_values = {}
    lane_rows = {}
    gate_tables = {}
    trees = {}
    changes = {}
    duties = {}
    idle_reach = {}
    for level in levels:
        first_run = runs[(level, workloads[0])]
        netlist = Netlist(defs[level], power_libraries(first_run))
        behind = clock_gates(netlist)
        shares = attribute(level, netlist, behind)
        powers = {}
        for workload in workloads:
            powers[workload], lane_rows[(level, workload)] = unit_power(level, netlist, shares, runs[(level, workload)])
        names = [name for _, name in UNITS[level]] + [CLOCK_TREE, SPARES, SHARED, REST]
        extra = sorted(set().union(*powers.values()) - set(names))
        if extra:
            fail(f"{level}: units outside the list: {extra}")
        header = ["unit"] + [f"{workload} (mW)" for workload in workloads] + [f"share, {workloads[0]}"]
        rows = []
        totals = {workload: sum(powers[workload].values()) for workload in workloads}
        for name in names:
            rows.append([name] + [f"{powers[workload].get(name, 0.0):.3f}" for workload in workloads]
                        + [percent(powers[workloads[0]].get(name, 0.0), totals[workloads[0]])])
            for workload in workloads:
                unit_values[("unit", level, workload, name)] = powers[workload].get(name, 0.0)
        rows.append(["sum"] + [f"{totals[workload]:.3f}" for workload in workloads] + ["100%"])
        for workload in workloads:
            unit_values[("unit", level, workload, "sum")] = totals[workload]
        named = sum(powers[workloads[0]].get(name, 0.0) for _, name in UNITS[level])
        clock = powers[workloads[0]].get(CLOCK_TREE, 0.0)
        title = f"Power by unit, ``{level}``"
        unit_tables.append(f"{title}\n{'-' * len(title)}\n\n" + table(header, rows)
                           + f"\nThe units named above take {percent(named, totals[workloads[0]])} of the level's "
                           f"{workloads[0]} power, and {percent(named + clock, totals[workloads[0]])} with the "
                           "clock tree.\n")
        groups = gate_groups(behind)
        first_rows = read_instances(first_run)
        gate_tables[level] = (groups, register_kinds(netlist, behind, first_rows))
        trees[level] = clock_tree(netlist, first_rows, power_libraries(first_run))
        found = level_activity(level, first_run)
        changes[level] = enable_changes(found, CLOCK_PINS[level], behind, first_run)
        duties[level] = gate_duty(groups, found, CLOCK_PINS[level], first_run)
        idle_reach[level] = (below_idle_gate(netlist),
                             [name for name in netlist.components
                              if netlist.kind(name) == "sequential" and not name.startswith("spare_")],
                             sum(1 for name in netlist.components if netlist.kind(name) == "macro"))

    # CLASSES
    # The top's figures count each lane copy as a macro at the power that the
    # top's run gives it, so the lanes' rows are taken out to leave the top's own.
    header = ["level", "workload", "window (us)"] + [f"{name} (mW)" for name in CLASS_NAMES]
    rows = []
    notes = []
    class_values = {}
    for workload in workloads:
        figures_of = {}
        if "mc_lane" in levels:
            figures_of["mc_lane"] = reports[("mc_lane", workload)]
        if top:
            figures_of["ickworth_mc"] = own = dict(reports[("ickworth_mc", workload)])
            copies = lane_rows[("ickworth_mc", workload)]
            if sorted(copies) != LANES:
                fail(f"the top's run on {workload} has lanes {sorted(copies)}")
            for name, index in (("internal_power_mw", 0), ("switching_power_mw", 1), ("leakage_power_mw", 2),
                                ("power_mw", 3), ("macro_power_mw", 3)):
                own[name] -= sum(values[index] for values in copies.values())
            counted = [copies[name][3] for name in LANES]
            lane_text = (f", against {reports[('mc_lane', workload)]['power_mw']:.2f} mW from the lane's run here"
                         if "mc_lane" in levels else "")
            if "mc_lane" in own["counted"]:
                # The check adds each copy's run to the total and the macros, not to the instances
                value = own["counted"]["mc_lane"]
                own["power_mw"] -= len(LANES) * value
                own["macro_power_mw"] -= len(LANES) * value
                notes.append(f"- On {workload} the top's run counted each lane copy at its own run's {value:.2f} mW"
                             f"{lane_text}; the top's own row leaves them out.")
            elif max(counted) == 0.0:
                notes.append(f"- On {workload} the top's run counted the lanes at 0 mW, since the lane's run was no "
                             "sign-off: the subsystem row adds four times the lane's run.")
            else:
                notes.append(f"- On {workload} the top's run counted the lane copies at "
                             + ", ".join(f"{value:.2f}" for value in counted) + f" mW{lane_text}.")
        if len(figures_of) == 2:
            figures_of["subsystem"] = {name: figures_of["ickworth_mc"][name] + 4 * figures_of["mc_lane"][name]
                                       for name in CLASSES}
        for level, figures in figures_of.items():
            window = f"{figures['workload_ns'] / 1e3:.1f}" if level != "subsystem" else ""
            rows.append([LEVEL_NAMES[level], workload, window] + [f"{figures[name]:.2f}" for name in CLASSES])
            for name, title in zip(CLASSES, CLASS_NAMES):
                class_values[("class", level, workload, title)] = figures[name]
    runs_text = "\n".join(f"- ``{level}`` on {workload}: {reports[(level, workload)]['run']}"
                          for workload in workloads for level in levels)
    layouts = f" on the layouts built from commit {args.commit}" if args.commit else ""
    header_text = ("Power breakdown\n===============\n\n"
                   f"Generated by ``scripts/power_breakdown.py`` (``make power-breakdown``){layouts}, from sign-off's "
                   "power check at the typical corner and the activity probes' counts of both testbenches on the "
                   "RTL. Do not edit.\n\n"
                   + "".join(f"- ``{level}`` DEF SHA-256 {digest}\n" for level, digest in digests.items()) + "\n")
    out = [header_text + "Power by class\n--------------\n\n" + table(header, rows) + "\n" + runs_text + "\n"
           + "\n".join(notes) + "\n"]
    out += unit_tables

    # BASELINE AND COMPARISON
    values = {**class_values, **unit_values}
    if args.baseline_out:
        made = "; ".join(f"{level} {workload}: {reports[(level, workload)]['run']}"
                         for level in levels for workload in workloads)
        write_baseline(args.baseline_out, f"{GENERATOR}{layouts} (DEF SHA-256 "
                       + ", ".join(f"{level} {digest}" for level, digest in digests.items())
                       + f") from sign-off's power runs, {made}", values)
        print(f"wrote {args.baseline_out}")
    if args.before:
        generator, baseline = read_baseline(args.before)
        if "paced" not in workloads:
            fail("no paced run to compare with the baseline")
        keys = [key for key in values if key[2] == "paced"]
        for key in keys:
            if key not in baseline:
                fail(f"{args.before}: no row {','.join(key)}")
        text = (f"Before and after\n----------------\n\nThe paced run against the baseline ``{Path(args.before).name}``, "
                f"{generator[len(GENERATOR) - 2:].strip()}.\n\n")
        class_keys = [key for key in keys if key[0] == "class"]
        text += table(["level", "class", "before (mW)", "after (mW)", "change (mW)", "change"],
                      change_rows([(LEVEL_NAMES[key[1]], key[3]) for key in class_keys],
                                  [baseline[key] for key in class_keys], [values[key] for key in class_keys]))
        for level in levels:
            unit_keys = [key for key in keys if key[0] == "unit" and key[1] == level]
            text += f"\nBy unit, ``{level}``:\n\n" + table(
                ["unit", "before (mW)", "after (mW)", "change (mW)", "change"],
                change_rows([(key[3],) for key in unit_keys], [baseline[key] for key in unit_keys],
                            [values[key] for key in unit_keys]))
        out.append(text)

    # ACTIVITY
    if activity:
        rows = []
        for lane in LANES:
            row = [lane]
            for workload in workloads:
                counts = activity[workload]
                cycles = counts["window"]["cycles"]
                figures = counts["lanes"][lane]
                row += [percent(figures["in_flight"], cycles), percent(figures["quiet"], cycles),
                        str(figures["quiet_periods"]), str(figures["wake_traffic"])]
            rows.append(row)
        header = ["lane"]
        for workload in workloads:
            header += [f"in flight, {workload}", f"quiet, {workload}", f"quiet periods, {workload}",
                       f"fill or row with none in flight, {workload}"]
        windows = ", ".join(f"{workload} {activity[workload]['window']['cycles']} cycles" for workload in workloads)
        out.append("Lane activity\n-------------\n\n" + f"Windows: {windows}.\n\n" + table(header, rows))
    if lane_activity:
        rows = []
        for workload in workloads:
            if workload not in lane_activity:
                continue
            counts = lane_activity[workload]
            cycles = counts["window"]["cycles"]
            figures = counts["lanes"]["u_lane0"]
            rows.append([workload, str(cycles), percent(figures["in_flight"], cycles), percent(figures["quiet"], cycles),
                         str(figures["quiet_periods"]), str(figures["wake_traffic"])])
        text = "The lane bench's run, whose power the top counts for each lane copy, over its own window:\n\n"
        if not activity:
            text = "Lane activity\n-------------\n\n" + text
        out.append(text + table(["workload", "window cycles", "in flight", "quiet", "quiet periods",
                                 "fill or row with none in flight"], rows))

    if activity:
        header = ["SRAM port"]
        for workload in workloads:
            header += [f"read, {workload}", f"write, {workload}", f"enable, {workload}"]
        rows = []
        for name in activity[workloads[0]]["srams"]:
            row = [name]
            for workload in workloads:
                cycles = activity[workload]["window"]["cycles"]
                counts = activity[workload]["srams"][name]
                row += [percent(counts[kind], cycles) for kind in ("read", "write", "enable")]
            rows.append(row)
        out.append("SRAM enable duty\n----------------\n\n" + table(header, rows))

    # CLOCK GATES
    rows = []
    idle_notes = []
    for level in levels:
        groups, _ = gate_tables[level]
        for kind in GATE_KINDS:
            gates = sorted(gate for gate in groups if gate_kind(gate) == kind)
            if not gates:
                continue
            shares = sorted(duties[level][gate] for gate in gates)
            rows.append([level, kind, str(len(gates)), str(sum(len(groups[gate][0]) for gate in gates)),
                         str(len(set().union(*(groups[gate][1] for gate in gates)))),
                         percent(sum(shares), len(shares)), percent(shares[len(shares) // 2], 1),
                         f"{percent(shares[0], 1)} to {percent(shares[-1], 1)}"])
            if kind == "idle gate":
                idle_notes.append(f"- ``{level}``: the idle gate is open, so the clock behind it runs, in "
                                  f"{percent(shares[0], 1)} of the cycles.")
    text = (f"Clock gates\n-----------\n\nEach gate's open share on the {workloads[0]} run, from the toggles of its "
            "``GCLK`` against the level's clock in sign-off's activity. A gate's copies count with it, and its "
            "registers are those clocked by it without another gate between.\n\n")
    if rows:
        text += table(["level", "kind", "gates", "gate cells", "registers", "open, mean", "open, median",
                       "open, range"], rows)
        text += ("\n" + "\n".join(idle_notes) + "\n" if idle_notes else "")
    else:
        text += "Neither level has a clock gate.\n"
    for level in levels:
        groups, _ = gate_tables[level]
        by_unit = defaultdict(list)
        for gate, (_, registers) in groups.items():
            if gate_kind(gate) == "inferred":
                units = sorted({unit_of(level, register) or REST for register in registers})
                by_unit[" and ".join(units) or REST].append(gate)
        if not by_unit:
            continue
        rows = []
        for unit in sorted(by_unit, key=lambda name: -len(by_unit[name])):
            shares = sorted(duties[level][gate] for gate in by_unit[unit])
            rows.append([unit, str(len(shares)), str(sum(len(groups[gate][1]) for gate in by_unit[unit])),
                         percent(sum(shares), len(shares)), f"{percent(shares[0], 1)} to {percent(shares[-1], 1)}"])
        text += (f"\nThe inferred gates of ``{level}`` by the unit of their registers:\n\n"
                 + table(["unit", "gates", "registers", "open, mean", "open, range"], rows))
    if activity and "mc_lane" in levels:
        groups, _ = gate_tables["mc_lane"]
        header = ["RTL gate (each lane)", "registers"] + [f"enabled, {workload}" for workload in workloads]
        rows = []
        for gate in sorted(gate for gate in groups if gate_kind(gate) == "RTL"):
            row = [gate, str(len(groups[gate][1]))]
            for workload in workloads:
                cycles = activity[workload]["window"]["cycles"]
                enabled = [activity[workload]["gates"].get(f"{lane}.{gate}") for lane in LANES]
                if None in enabled:
                    fail(f"no activity for clock gate {gate} on {workload}")
                row.append(percent(sum(enabled) / len(LANES), cycles))
            rows.append(row)
        text += ("\nThe lane's RTL gates, each with the share of cycles in which the activity probe saw its "
                 "enable high in the top bench's run, the mean of the four lanes:\n\n" + table(header, rows))
    out.append(text)

    header = ["level", "registers"] + [f"{kind}" for kind in REGISTER_KINDS] + ["share behind a gate"]
    rows = []
    for level in levels:
        _, kinds = gate_tables[level]
        counted = sum(kinds[kind][0] for kind in REGISTER_KINDS if kind != "spare flops")
        rows.append([level, str(counted)]
                    + [f"{kinds[kind][0]} ({kinds[kind][1]:.2f} mW)" for kind in REGISTER_KINDS]
                    + [percent(kinds["behind an RTL gate"][0] + kinds["behind an inferred gate"][0], counted)])
    idle_text = ""
    for level in levels:
        reach, registers, macros = idle_reach[level]
        if reach:
            outside = sorted(name for name in registers if name not in reach[0] and not name.startswith("spare_"))
            idle_text += (f"- ``{level}``: {len(registers) - len(outside)} of the {len(registers)} registers, spare "
                          f"flops left out, and {len(reach[1])} of the {macros} macros are behind the idle gate")
            idle_text += ((". The other is " if len(outside) == 1 else ". The others are ")
                          + ", ".join(f"``{name}``" for name in outside)
                          if 0 < len(outside) <= 3 else "") + ".\n"
    out.append(f"Registers by clock\n------------------\n\nCounts of each level's registers, with their power "
               f"on {workloads[0]}. A register counts with the nearest gate ahead of it, and the idle and slot gates "
               "do not count as gates here. The share leaves the spare flops out.\n\n" + table(header, rows)
               + "\n" + "\n".join(f"- ``{level}``: the outputs of the registers with an enable change in "
                                   f"{100.0 * changes[level][0]:.2f}% of cycles on average (median "
                                   f"{100.0 * changes[level][1]:.3f}%), from the {workloads[0]} run's activity."
                                   for level in levels) + "\n" + idle_text)

    header = ["level", "cells", "area (um2)", "leaves", "internal (mW)", "switching (mW)", "leaves' internal (mW)",
              "gate cells", "gates (mW)"]
    rows = [[level] + [str(value) for value in trees[level][:3]] + [f"{value:.3f}" for value in trees[level][3:6]]
            + [str(trees[level][6]), f"{trees[level][7]:.3f}"] for level in levels]
    out.append(f"Clock tree\n----------\n\nThe tree builder's cells (``clkbuf_*``) and the clock gates' cells, copies "
               f"included, of each level, with their power on {workloads[0]}. A net's switching power counts at its "
               "driver, so it takes the sinks' clock pins in.\n\n" + table(header, rows))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
