#!/usr/bin/env python3
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]

PINS = {
    "sg13g2_buf_1": {"A": "I", "X": "O"},
    "sg13g2_buf_8": {"A": "I", "X": "O"},
    "sg13g2_dfrbpq_1": {"CLK": "I", "D": "I", "RESET_B": "I", "Q": "O"},
    "case_pll": {"CLKOUT": "O"},
    "case_block": {"clk": "I", "rst_n": "I", "d": "I", "q": "O"},
}
WIRE_CAP = 0.002  # pF at each pin of a net
WIRE_OHMS = 20.0


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports  # name: I or O
        self.instances = []
        self.loads = {}  # net: extra pF

    def add(self, name, cell, **pins):
        self.instances.append((name, cell, pins))

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(self.ports)});"]
        lines += [f" {'input' if way == 'I' else 'output'} {port};" for port, way in self.ports.items()]
        nets = sorted({net for _, _, pins in self.instances for net in pins.values()} - set(self.ports))
        lines += [f" wire {net};" for net in nets]
        for name, cell, pins in self.instances:
            lines.append(f" {cell} {name} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        nets = {}
        for port, way in self.ports.items():
            nets.setdefault(port, []).append(("*P", port, way))
        for name, cell, pins in self.instances:
            for pin, net in pins.items():
                nets.setdefault(net, []).append(("*I", f"{name}:{pin}", PINS[cell][pin]))
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE "0"', '*VENDOR "case"',
                 '*PROGRAM "make_cases.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /",
                 "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
                 "*L_UNIT 1 HENRY", "", "*PORTS"]
        lines += [f"{port} {way}" for port, way in self.ports.items()]
        for net, pins in sorted(nets.items()):
            # The net's driver is its output pin, or the input port.
            drivers = [pin for kind, pin, way in pins if (kind == "*I") == (way == "O")]
            if len(drivers) != 1:
                raise ValueError(f"{self.name}: net {net} has {len(drivers)} drivers")
            extra = self.loads.get(net, 0.0)
            total = WIRE_CAP * len(pins) + extra
            lines += ["", f"*D_NET {net} {total:.4f}", "*CONN"]
            lines += [f"{kind} {pin} {way}" for kind, pin, way in pins]
            lines.append("*CAP")
            for index, (_, pin, _) in enumerate(pins, 1):
                cap = WIRE_CAP + (extra if pin == drivers[0] else 0.0)
                lines.append(f"{index} {pin} {cap:.4f}")
            lines.append("*RES")
            loads = [pin for _, pin, _ in pins if pin != drivers[0]]
            for index, pin in enumerate(loads, 1):
                lines.append(f"{index} {drivers[0]} {pin} {WIRE_OHMS:g}")
            lines.append("*END")
        return "\n".join(lines) + "\n"


def block(late_clock=False):
    module = Module("case_block", {"clk": "I", "rst_n": "I", "d": "I", "q": "O"})
    clock = "clk"
    if late_clock:
        # A chain of weak buffers puts the block's registers nanoseconds behind the top's.
        for stage in range(12):
            module.add(f"clock_delay_{stage}", "sg13g2_buf_1", A=clock, X=f"clock_late_{stage}")
            module.loads[f"clock_late_{stage}"] = 0.05
            clock = f"clock_late_{stage}"
    module.add("clock_buffer", "sg13g2_buf_8", A=clock, X="leaf_clock")
    module.add("input_register", "sg13g2_dfrbpq_1", CLK="leaf_clock", D="d", RESET_B="rst_n", Q="held")
    module.add("output_register", "sg13g2_dfrbpq_1", CLK="leaf_clock", D="held", RESET_B="rst_n", Q="q")
    return module


def top(forwarded_from_root=False):
    module = Module("case_top", {"rst_n": "I", "in_data": "I", "out_data": "O", "clk_out": "O"})
    module.add("u_pll", "case_pll", CLKOUT="root")
    module.add("trunk_buffer", "sg13g2_buf_8", A="root", X="trunk")
    module.loads["trunk"] = 0.1
    module.add("port_tap", "sg13g2_buf_8", A="trunk", X="port_branch")
    module.loads["port_branch"] = 0.1
    module.add("port_leaf", "sg13g2_buf_8", A="port_branch", X="port_clock")
    module.loads["port_clock"] = 0.05
    module.add("block_tap", "sg13g2_buf_8", A="trunk", X="block_clock")
    module.loads["block_clock"] = 0.1
    module.add("input_register", "sg13g2_dfrbpq_1", CLK="port_clock", D="in_data", RESET_B="rst_n", Q="to_block")
    module.add("u_block", "case_block", clk="block_clock", rst_n="rst_n", d="to_block", q="from_block")
    module.add("output_register", "sg13g2_dfrbpq_1", CLK="port_clock", D="from_block", RESET_B="rst_n",
               Q="out_q")
    module.add("output_driver", "sg13g2_buf_8", A="out_q", X="out_data")
    # The forwarded clock leaves beside the port registers, or in the faulty
    # case straight from the PLL pin, ahead of the whole tree.
    module.add("clock_out_driver", "sg13g2_buf_8", A="root" if forwarded_from_root else "port_clock", X="clk_out")
    return module


# The clock source: an output pin with no arc, as the PLL's own view has it.
PLL_LIBERTY = """library (case_pll) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_voltage : 1.2;
  nom_temperature : 25;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  cell (case_pll) {
    area : 100;
    pin (CLKOUT) {
      direction : output;
    }
  }
}
"""


def write_run(folder, module):
    (folder / "layout").mkdir(parents=True, exist_ok=True)
    (folder / "parasitics").mkdir(parents=True, exist_ok=True)
    (folder / "layout" / "final.v").write_text(module.verilog())
    for corner in CORNERS:
        (folder / "parasitics" / f"{corner}.spef").write_text(module.spef())


def main(out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "case_pll.lib").write_text(PLL_LIBERTY)
    write_run(out / "top", top())
    write_run(out / "block", block())
    write_run(out / "block_late_clock", block(late_clock=True))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUT")
    main(sys.argv[1])
