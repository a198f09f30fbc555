#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent.parent.parent

# GDS
# A block of two boxes, a label and a leaf cell placed twice, and a top that
# places it four times beside an empty PLL cell.
BLOCK_BOXES = [((8, 0), (0, 0, 20000, 2000)), ((10, 0), (0, 5000, 2000, 20000))]


def block_cell(layout, moved=False, label="clk", empty=False):
    block = layout.create_cell("blk")
    if empty:
        return block
    leaf = layout.create_cell("leaf")
    leaf.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
    for (layer, datatype), (left, bottom, right, top) in BLOCK_BOXES:
        shift = 100 if moved and layer == 10 else 0
        block.shapes(layout.layer(layer, datatype)).insert(db.Box(left + shift, bottom, right + shift, top))
    block.shapes(layout.layer(8, 25)).insert(db.Text(label, db.Trans(1000, 1000)))
    for x in (4000, 8000):
        block.insert(db.CellInstArray(leaf.cell_index(), db.Trans(x, 4000)))
    return block


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


def block_gds(path):
    layout = db.Layout()
    layout.dbu = 0.001
    block_cell(layout)
    write(layout, path)


def top_gds(path, copies=4, stray_empty=False, **block):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    inner = block_cell(layout, **block)
    pll = layout.create_cell("pll")
    for index in range(copies):
        top.insert(db.CellInstArray(inner.cell_index(), db.Trans(index * 30000, 0)))
    top.insert(db.CellInstArray(pll.cell_index(), db.Trans(0, 30000)))
    if stray_empty:
        top.insert(db.CellInstArray(layout.create_cell("ghost").cell_index(), db.Trans(0, 40000)))
    top.shapes(layout.layer(126, 0)).insert(db.Box(0, 25000, 120000, 26000))
    write(layout, path)


# PORTS
# A 20 x 10 um macro with an input on the west edge, an output on the east
# edge and its supply pins, as abstract, Liberty and netlist.
def lef(pins=("a", "y"), a_rect="0 4 0.2 4.5", obstructions=True):
    shapes = {"a": ("INPUT", "Metal2", a_rect), "y": ("OUTPUT", "Metal3", "19.8 4 20 4.5")}
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO box", "  CLASS BLOCK ;",
             "  SIZE 20 BY 10 ;"]
    for name in pins:
        direction, layer, rect = shapes[name]
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {rect} ;", "    END", f"  END {name}"]
    for name, use, rect in (("VDD", "POWER", "0 8 20 9"), ("VSS", "GROUND", "0 1 20 2")):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER TopMetal1 ;",
                  f"        RECT {rect} ;", "    END", f"  END {name}"]
    if obstructions:
        lines += ["  OBS", "    LAYER Metal1 ;", "     RECT 0 0 20 10 ;", "  END"]
    lines += ["END box", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def liberty(a_direction="input"):
    return f"""library (box_slow) {{
  cell ("box") {{
    pg_pin("VDD") {{
      pg_type : primary_power;
    }}
    pg_pin("VSS") {{
      pg_type : primary_ground;
    }}
    pin("a") {{
      direction : {a_direction};
      capacitance : 0.002;
    }}
    pin("y") {{
      direction : output;
      capacitance : 0.001;
    }}
  }}
}}
"""


NETLIST = """module box (a,
    y);
 input a;
 output y;

endmodule
"""


def main(out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    cases = []

    block_gds(out / "block.gds")
    gds_cases = {
        "gds_good": ("pass", {}),
        "gds_lane_empty": ("fail", {"empty": True}),
        "gds_shape_moved": ("fail", {"moved": True}),
        "gds_label_changed": ("fail", {"label": "rst_n"}),
        "gds_three_copies": ("fail", {"copies": 3}),
        "gds_stray_empty_cell": ("fail", {"stray_empty": True}),
    }
    for name, (expected, options) in gds_cases.items():
        top_gds(out / f"{name}.gds", **options)
        arguments = (f"--top {out / name}.gds --top-cell chip --block {out / 'block.gds'} --block-cell blk "
                     f"--copies 4 --allow-empty pll --threads 1")
        cases.append(f"{name} {expected} {ROOT / 'scripts' / 'handoff_gds.py'} {arguments}")

    (out / "box.v").write_text(NETLIST)
    port_cases = {
        "ports_good": ("pass", lef(), liberty()),
        "ports_pin_missing": ("fail", lef(pins=("a",)), liberty()),
        "ports_off_edge": ("fail", lef(a_rect="5 4 5.2 4.5"), liberty()),
        "ports_direction": ("fail", lef(), liberty(a_direction="output")),
        "ports_no_obstruction": ("fail", lef(obstructions=False), liberty()),
    }
    for name, (expected, abstract, timing) in port_cases.items():
        (out / f"{name}.lef").write_text(abstract)
        (out / f"{name}.lib").write_text(timing)
        arguments = f"--macro box --lef {out / name}.lef --liberty {out / name}.lib --netlist {out / 'box.v'}"
        cases.append(f"{name} {expected} {ROOT / 'scripts' / 'handoff_ports.py'} {arguments}")

    (out / "cases.txt").write_text("\n".join(cases) + "\n")
    print(f"{len(cases)} cases in {out}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: make_cases.py OUT")
        sys.exit(2)
    main(sys.argv[1])
