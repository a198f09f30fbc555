#!/usr/bin/env python3
"""Writes the small power breakdown case: python3 tests/cases/power_small/make_case.py"""
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent

LIBERTY = """library (small) {
  cell (buf) {
    area : 5.0;
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (dff) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (icg) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { direction : input; clock : true; }
    pin (GATE) { direction : input; }
    pin (SCE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
  cell (lane) {
    pin (clk) { direction : input; }
    bus (pix) { bus_type : word; direction : output; }
  }
}
"""

# Cell, and power in mW (internal, switching, leakage), of each instance
INSTANCES = [
    ("u_tag_store.hit_reg", "dff", 2, 0, 0),
    ("u_win_walk.step_reg$_DFFE_PN0P_", "dff", 3, 0, 0),
    ("u_rsd_fifo.gen_row[0].row_reg", "dff", 1, 0, 0),
    ("u_rsd_fifo.gen_row[0].u_gate.u_cell", "icg", 1, 0, 0),
    ("u_idle_gate.u_gate.u_cell", "icg", 1, 0, 0),
    ("clockgate$_1", "icg", 1, 0, 0),
    ("clockgate$_1_copy1", "icg", 1, 0, 0),
    ("u_tag_store.tag_reg$_DFFE_PN0P_", "dff", 1, 0, 0),
    ("u_tag_store.way_reg$_DFFE_PN0P_", "dff", 1, 0, 0),
    ("clkbuf_0_clk", "buf", 4, 0, 0),
    ("clkbuf_1_gated", "buf", 1, 0, 0),
    ("_10_", "buf", 0, 3, 0),
    ("_11_", "buf", 0, 2, 0),
] + [(f"u_lane{lane}", "lane", 6, 1, 0) for lane in range(4)]

NETS = [
    ("clk", [("PIN", "clk"), ("u_idle_gate.u_gate.u_cell", "CLK")]),
    ("idle_clk", [("u_idle_gate.u_gate.u_cell", "GCLK"), ("clkbuf_0_clk", "A")]),
    ("core_clk", [("clkbuf_0_clk", "X"), ("u_tag_store.hit_reg", "CLK"), ("u_win_walk.step_reg$_DFFE_PN0P_", "CLK"),
                  ("u_rsd_fifo.gen_row[0].u_gate.u_cell", "CLK"), ("clockgate$_1", "CLK"),
                  ("clockgate$_1_copy1", "CLK")] + [(f"u_lane{lane}", "clk") for lane in range(4)]),
    ("tag_clk", [("clockgate$_1", "GCLK"), ("u_tag_store.tag_reg$_DFFE_PN0P_", "CLK")]),
    ("way_clk", [("clockgate$_1_copy1", "GCLK"), ("u_tag_store.way_reg$_DFFE_PN0P_", "CLK")]),
    ("gated", [("u_rsd_fifo.gen_row[0].u_gate.u_cell", "GCLK"), ("clkbuf_1_gated", "A")]),
    ("gated_leaf", [("clkbuf_1_gated", "X"), ("u_rsd_fifo.gen_row[0].row_reg", "CLK")]),
    ("data", [("PIN", "data"), ("_10_", "A")]),
    ("shared", [("_10_", "X"), ("u_tag_store.hit_reg", "D"), ("_11_", "A")]),
    ("step", [("_11_", "X"), ("u_win_walk.step_reg$_DFFE_PN0P_", "D"), ("u_rsd_fifo.gen_row[0].row_reg", "D")]),
]

FIGURES = {"power_mw": 45.0, "internal_power_mw": 36.0, "switching_power_mw": 9.0, "leakage_power_mw": 0.0,
           "clock_power_mw": 5.0, "sequential_power_mw": 7.0, "combinational_power_mw": 5.0,
           "macro_power_mw": 28.0, "pad_power_mw": 0.0, "workload_ns": 1000.0, "workload_energy_nj": 45.0}

LANE_GATES = ["u_diff_filter.u_gate_shift"] + [f"u_diff_filter.gen_group[{g}].u_gate" for g in range(4)] \
    + [f"u_rsd_fifo.gen_row[{r}].u_gate" for r in range(8)] \
    + [f"u_fill_write.u_{picture}_buffer.u_{half}_gate" for picture in ("ref", "bg") for half in ("lower", "upper")]


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def def_text():
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(INSTANCES)} ;"]
    lines += [f"    - {escaped(name)} {cell} + PLACED ( 0 0 ) N ;" for name, cell, *_ in INSTANCES]
    lines += ["END COMPONENTS", "PINS 2 ;", "    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;",
              "    - data + NET data + DIRECTION INPUT + USE SIGNAL ;", "END PINS", f"NETS {len(NETS)} ;"]
    for name, pins in NETS:
        joined = " ".join(f"( {escaped(instance)} {pin} )" for instance, pin in pins)
        lines.append(f"    - {name} {joined} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def instances_text():
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage in INSTANCES:
        values = [internal / 1e3, switching / 1e3, leakage / 1e3, (internal + switching + leakage) / 1e3]
        rows.append("\t".join([name, cell] + [repr(value) for value in values]))
    return "\n".join(rows) + "\n"


def report_text():
    power = {"status": "pass", "figures": {name: {"value": value} for name, value in FIGURES.items()},
             "items": [{"name": "total", "status": "pass", "text": "45.00 mW on the run test=small"}]}
    return json.dumps({"verdict": "PARTIAL", "checks": {"power": power}}, indent=1) + "\n"


def activity_text():
    lines = []
    for lane in range(4):
        name = f"u_lane{lane}"
        lines.append(f"ACTIVITY lane {name} in_flight {500 + lane} quiet 400 quiet_periods 3 wake_traffic 0")
        lines.append(f"ACTIVITY sram {name}.u_cache_ref.u_ram read 100 write 200 enable 300")
        lines.append(f"ACTIVITY sram {name}.u_cache_bg.u_ram read 100 write 200 enable 300")
        lines += [f"ACTIVITY gate {name}.{gate} enable {10 * index}" for index, gate in enumerate(LANE_GATES)]
    lines.append("ACTIVITY sram u_mv_pred.u_row_store read 5 write 10 enable 15")
    lines.append("ACTIVITY sram u_wcb_dec.u_ram read 400 write 400 enable 600")
    lines.append("ACTIVITY sram u_wcb_bg.u_ram read 400 write 400 enable 600")
    lines.append("ACTIVITY window cycles 1000 responses 24")
    return "BENCH PASS\n" + "\n".join(lines) + "\n"


# Toggles a second and share at 1 of the nets and pins that the power check
# annotated; the clock runs at 100 MHz
ANNOTATED = [
    ("clk", 2e8, 0.5),
    ("u_pll.CLKOUT", 2e8, 0.5),
    ("u_idle_gate.u_gate.u_cell.GCLK", 1.5e8, 0.375),
    ("u_rsd_fifo.gen_row[0].u_gate.u_cell.GCLK", 2e6, 0.005),
    ("clockgate$_1.GCLK", 2e7, 0.05),
    ("clockgate$_1_copy1.GCLK", 2e7, 0.05),
    ("u_win_walk.step_reg$_DFFE_PN0P_.CLK", 1.5e8, 0.375),
    ("u_win_walk.step_reg$_DFFE_PN0P_.Q", 1e6, 0.5),
    ("u_tag_store.tag_reg$_DFFE_PN0P_.Q", 5e7, 0.5),
]


def activity_tcl_text():
    lines = []
    for name, rate, high in ANNOTATED:
        quoted = escaped(name).replace("$", "\\$")
        lines.append(f'set "::so::activity({quoted})" {{{rate:g} {high:g}}}\n')
    return "".join(lines)


FILES = {
    "cells.lib": LIBERTY,
    "small.def": def_text(),
    "run/report.json": report_text(),
    "run/power/instances.tsv": instances_text(),
    "run/activity/activity.tcl": activity_tcl_text(),
    "run/power/power.tcl": 'set ::so::libs [list "tests/cases/power_small/cells.lib"]\n',
    "activity.log": activity_text(),
}


def write(folder):
    for name, text in FILES.items():
        path = Path(folder, name)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


if __name__ == "__main__":
    write(HERE)
