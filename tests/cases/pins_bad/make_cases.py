#!/usr/bin/env python3
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# A small lane with pins on its south edge as the flow places them, in
# database units of 1 nm, and a supply pin of two straps.
DIE = (0, 0, 60000, 40000)
SIGNALS = [
    ("clk", "INPUT", "Metal2", 20160),
    ("fill_data[0]", "INPUT", "Metal2", 4800),
    ("fill_data[1]", "INPUT", "Metal4", 5760),
    ("miss_valid", "OUTPUT", "Metal2", 8640),
    ("pix_data[0]", "OUTPUT", "Metal4", 30720),
    ("rst_n", "INPUT", "Metal2", 21120),
]
SHAPES = {"Metal2": (-100, -360, 100, 360), "Metal4": (-150, -360, 150, 360)}
STRAPS = [(-2000, -18000, 2000, 18000), (-27000, -18000, -23000, 18000)]


def signal_pin(name, direction, layer, x, status="PLACED", shape=None):
    x0, y0, x1, y1 = shape or SHAPES[layer]
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n"
            f"        + LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} )\n"
            f"        + {status} ( {x} 360 ) N ;\n")


def supply_pin(straps, place=(42960, 20000)):
    lines = ["    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n", "      + PORT\n"]
    lines += [f"        + LAYER TopMetal1 ( {x0} {y0} ) ( {x1} {y1} )\n" for x0, y0, x1, y1 in straps]
    lines.append(f"        + FIXED ( {place[0]} {place[1]} ) N ;\n")
    return "".join(lines)


def design(signals=SIGNALS, status="PLACED", straps=STRAPS, shapes=None):
    shapes = shapes or {}
    pins = [supply_pin(straps)]
    pins += [signal_pin(name, direction, layer, x, status, shapes.get(name)) for name, direction, layer, x in signals]
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN mc_lane ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;\n"
            f"PINS {len(pins)} ;\n" + "".join(pins) + "END PINS\nEND DESIGN\n")


def changed(name, **fields):
    return [(pin, fields.get("direction", direction), fields.get("layer", layer), fields.get("x", x))
            if pin == name else (pin, direction, layer, x) for pin, direction, layer, x in SIGNALS]


def renamed(old, new):
    return [(new if pin == old else pin, direction, layer, x) for pin, direction, layer, x in SIGNALS]


CASES = {
    "good.def": design(),
    "fixed.def": design(status="FIXED"),
    "moved.def": design(changed("miss_valid", x=9600)),
    "layer.def": design(changed("fill_data[0]", layer="Metal4")),
    "shape.def": design(shapes={"pix_data[0]": (-150, -360, 150, 720)}),
    "renamed.def": design(renamed("rst_n", "rst_n_sync")),
    "strap.def": design(straps=[STRAPS[0], (-37000, -18000, -33000, 18000)]),
}


def write(out=HERE):
    for name, text in CASES.items():
        (Path(out) / name).write_text(text)


if __name__ == "__main__":
    write(*sys.argv[1:])
