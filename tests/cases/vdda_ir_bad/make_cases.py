#!/usr/bin/env python3
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# A 400 x 300 um top with the PLL in its south-east corner, its analog pair,
# one supply strap pair, the reference clock routed to the PLL and one bus
# that passes north of the keep-out.
DIE = (400.0, 300.0)
PLL_PLACE = (190.0, 30.0)
VDDA_X = 255.0
VSSA_X = 305.0


def dbu(value):
    return round(value * 1000)


def analog(name, use, x, path=None):
    path = path or f"( {dbu(x)} 0 ) ( {dbu(x)} 50000 )"
    return f"    - {name} ( PIN {name} ) ( u_pll {name} ) + USE {use}\n      + ROUTED TopMetal2 {{width}} + SHAPE STRIPE {path} ;"


def design(vdd_strap_y=250.0, bus_y=230.0, vdda_path=None, vdda_width=10.0):
    vdda = analog("VDDA", "POWER", VDDA_X, vdda_path).replace("{width}", str(dbu(vdda_width)))
    vssa = analog("VSSA", "GROUND", VSSA_X).replace("{width}", "10000")
    strap_end = 400.0 if vdd_strap_y > 220 else VDDA_X - 3
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN case_top ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;",
        "COMPONENTS 1 ;",
        f"    - u_pll mc_pll + FIXED ( {dbu(PLL_PLACE[0])} {dbu(PLL_PLACE[1])} ) N ;",
        "END COMPONENTS",
        "PINS 5 ;",
        f"    - VDDA + NET VDDA + SPECIAL + DIRECTION INOUT + USE POWER\n      + PORT\n"
        f"        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )\n        + FIXED ( {dbu(VDDA_X)} 5000 ) N ;",
        f"    - VSSA + NET VSSA + SPECIAL + DIRECTION INOUT + USE GROUND\n      + PORT\n"
        f"        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )\n        + FIXED ( {dbu(VSSA_X)} 5000 ) N ;",
        "    - ref_clk + NET ref_clk + DIRECTION INPUT + USE SIGNAL\n"
        "      + PORT\n        + LAYER Metal2 ( -100 0 ) ( 100 500 )\n        + PLACED ( 120000 0 ) N ;",
        f"    - data_in + NET data_bus + DIRECTION INPUT + USE SIGNAL\n"
        f"      + PORT\n        + LAYER Metal4 ( 0 -100 ) ( 500 100 )\n        + PLACED ( 0 {dbu(bus_y)} ) N ;",
        f"    - data_out + NET data_bus + DIRECTION OUTPUT + USE SIGNAL\n"
        f"      + PORT\n        + LAYER Metal4 ( -500 -100 ) ( 0 100 )\n        + PLACED ( {dbu(DIE[0])} {dbu(bus_y)} ) N ;",
        "END PINS",
        "SPECIALNETS 4 ;",
        f"    - VDD + USE POWER\n      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 {dbu(vdd_strap_y)} ) "
        f"( {dbu(strap_end)} {dbu(vdd_strap_y)} ) ;",
        "    - VSS + USE GROUND\n      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 270000 ) ( 400000 270000 ) ;",
        vdda,
        vssa,
        "END SPECIALNETS",
        "NETS 2 ;",
        "    - ref_clk ( PIN ref_clk ) ( u_pll REF ) + USE SIGNAL\n"
        "      + ROUTED Metal2 ( 120000 0 ) ( * 67000 )\n      NEW Metal2 ( 120000 67000 ) Via2_YX\n"
        "      NEW Metal3 ( 120000 67000 ) ( 190500 * ) ;",
        f"    - data_bus ( PIN data_in ) ( PIN data_out ) + USE SIGNAL\n"
        f"      + ROUTED Metal4 ( 0 {dbu(bus_y)} ) ( {dbu(DIE[0])} * ) ;",
        "END NETS",
        "END DESIGN",
    ]
    return "\n".join(lines) + "\n"


# Each faulty case differs from the good one in one respect.
MEANDER = "( 255000 5000 ) ( * 12000 ) ( 20000 * ) ( * 16000 ) ( 255000 * ) ( * 50000 )"
CASES = {
    "good.def": design(),
    "analog_joined.def": design(vdd_strap_y=40.0),
    "keepout_wire.def": design(bus_y=100.0),
    "vdda_meander.def": design(vdda_path=MEANDER, vdda_width=1.0),
    "truncated.def": design().split("    - VSSA ( PIN")[0],
}


def write(out=HERE):
    for name, text in CASES.items():
        (Path(out) / name).write_text(text)


if __name__ == "__main__":
    write(*sys.argv[1:])
