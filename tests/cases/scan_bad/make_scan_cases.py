#!/usr/bin/env python3
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
LANE_LENGTHS = [3, 4, 3, 5]
GATED_CHAIN = 3


class Netlist:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports          # (direction, name, width)
        self.wires = []
        self.cells = []

    def wire(self, name):
        if name not in self.wires:
            self.wires.append(name)
        return name

    def cell(self, kind, name, pins):
        self.cells.append((kind, name, pins))

    def text(self):
        names = [name for _, name, _ in self.ports]
        lines = [f"module {self.name} (" + ",\n    ".join(names) + ");"]
        for direction, name, width in self.ports:
            lines.append(f" {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
        lines.append("")
        lines += [f" wire {wire};" for wire in self.wires]
        lines.append("")
        for kind, name, pins in self.cells:
            connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f" {kind} {name} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def escaped(name):
    return f"\\{name} "


def enable_tree(netlist, prefix):
    """scan_en through two inverters, as the flow's tree gives every load."""
    first = netlist.wire(f"{prefix}_1")
    second = netlist.wire(f"{prefix}_2")
    netlist.cell("sg13g2_inv_4", f"{prefix}_inverter0", {"A": "scan_en", "Y": first})
    netlist.cell("sg13g2_inv_2", f"{prefix}_inverter1", {"A": first, "Y": second})
    return second


def flop(netlist, name, clock, scan_data, enable, reset, data="logic_zero"):
    output = netlist.wire(escaped(name.split("$")[0]))
    netlist.cell("sg13g2_sdfrbpq_1", escaped(name), {
        "Q": output, "CLK": clock, "D": data, "RESET_B": reset, "SCD": scan_data, "SCE": enable})
    return output


def lane(fault=None):
    netlist = Netlist("mc_lane", [("input", "clk", 1), ("input", "rst_n", 1), ("input", "scan_en", 1),
                                  ("input", "scan_in", 4), ("output", "scan_out", 4)])
    netlist.wire("logic_zero")
    netlist.cell("sg13g2_tielo", "tie_low", {"L_LO": "logic_zero"})
    enable = enable_tree(netlist, "scan_enable")

    # Chain 3 runs behind a clock gate, forced on by scan_en, as the fill buffers do
    gated = netlist.wire("gated_clock")
    netlist.cell("sg13g2_slgcp_1", escaped("u_fill_write.u_gate.u_cell"),
                 {"GCLK": gated, "CLK": "clk", "GATE": "logic_zero", "SCE": enable})

    for chain, length in enumerate(LANE_LENGTHS):
        clock = gated if chain == GATED_CHAIN else "clk"
        net = f"scan_in[{chain}]"
        for position in range(length):
            scan_data = net
            if fault == "open" and chain == 2 and position == 1:
                scan_data = "logic_zero"
            net = flop(netlist, f"u_win_walk.row_{chain}[{position}]$_DFF_PN0_", clock, scan_data, enable, "rst_n")
            if position == 1:
                buffered = netlist.wire(f"scan_buffer_{chain}")
                netlist.cell("sg13g2_buf_2", f"scan_buffer{chain}", {"A": net, "X": buffered})
                net = buffered
        netlist.cell("sg13g2_buf_1", f"output{chain}", {"A": net, "X": f"scan_out[{chain}]"})
    return netlist.text()


def top(fault=None):
    netlist = Netlist("ickworth_mc", [("input", "ref_clk", 1), ("input", "ring_clk", 1), ("input", "test_mode", 1),
                                      ("input", "core_rst_n", 1), ("input", "ring_rst_n", 1),
                                      ("input", "scan_en", 1), ("input", "scan_in", 16),
                                      ("output", "scan_out", 16)])
    netlist.wire("logic_zero")
    netlist.wire("logic_one")
    netlist.cell("sg13g2_tielo", "tie_low", {"L_LO": "logic_zero"})
    netlist.cell("sg13g2_tiehi", "tie_high", {"L_HI": "logic_one"})
    core = netlist.wire("core_clk")
    ring = netlist.wire("ring_clk_int")
    netlist.cell("sg13g2_mux2_2", escaped("u_clk_rst.u_core_clock_mux.u_cell"),
                 {"A0": "logic_zero", "A1": "ref_clk", "S": "test_mode", "X": core})
    netlist.cell("sg13g2_mux2_2", escaped("u_clk_rst.u_ring_clock_mux.u_cell"),
                 {"A0": "ring_clk", "A1": "ref_clk", "S": "test_mode", "X": ring})
    enable = enable_tree(netlist, "scan_enable")

    lane_inputs = {}
    for k in range(16):
        ring_names = [f"u_ring_node.frame[{k}]$_DFF_PP0_"]
        if k == 2:
            ring_names.insert(0, "u_cfg_regs.u_ack_sync.stage1$_DFF_PP0_")
        core_names = [f"u_blk_dispatch.lane_{k}[0]$_DFF_PP0_", f"u_blk_dispatch.lane_{k}[1]$_DFF_PP0_"]
        if k == 5:
            core_names.insert(1, "u_clk_rst.u_lock_core_sync.stage1$_DFF_PP0_")
        if fault == "sync_tail" and k == 6:
            core_names.append("u_clk_rst.u_core_reset_sync.stage1$_DFF_PP0_")

        net = f"scan_in[{k}]"
        for name in ring_names:
            net = flop(netlist, name, ring, net, enable, "ring_rst_n")
        if not (fault == "no_lockup" and k == 9):
            latched = netlist.wire(f"scan_lockup_q{k}")
            netlist.cell("sg13g2_dllrq_1", f"scan_lockup{k}",
                         {"D": net, "GATE_N": ring, "RESET_B": "logic_one", "Q": latched})
            net = latched
        for name in core_names:
            net = flop(netlist, name, core, net, enable, "core_rst_n")
        lane_inputs[k] = net

    # Chains 1 and 2 swap their lane inputs in the crossed case
    if fault == "crossed":
        lane_inputs[1], lane_inputs[2] = lane_inputs[2], lane_inputs[1]
    for n in range(4):
        inputs = ", ".join(lane_inputs[4 * n + j] for j in reversed(range(4)))
        outputs = ", ".join(f"scan_out[{4 * n + j}]" for j in reversed(range(4)))
        netlist.cell("mc_lane", f"u_lane{n}", {"clk": core, "rst_n": "core_rst_n", "scan_en": enable,
                                               "scan_in": "{" + inputs + "}", "scan_out": "{" + outputs + "}"})
    return netlist.text()


CASES = {
    "lane_good.v": lambda: lane(),
    "top_good.v": lambda: top(),
    "lane_chain_open.v": lambda: lane("open"),
    "top_lanes_crossed.v": lambda: top("crossed"),
    "top_sync_tail.v": lambda: top("sync_tail"),
    "top_no_lockup.v": lambda: top("no_lockup"),
}


def write(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, make in CASES.items():
        (folder / name).write_text(make())


if __name__ == "__main__":
    write(sys.argv[1] if len(sys.argv) > 1 else HERE)
