#!/usr/bin/env python3
"""Cases for scripts/antenna_gds.py on two small layouts built from the kit's cells.

A dfxtp_1's D pin drives a 300 um met2 wire, and a diode_2 sits beside it.
In the first layout the diode joins the wire only through met3, so on met2
the gate has no diffusion (limit 400) and the check must fail with a ratio
of about 1667 on met2. In the second the diode joins on met2 as well, the
limit on met2 is 2774, and the check must pass.

Usage: antenna_gds_test.py FOLDER
"""

import os
import re
import subprocess
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_gds.py")
DEF = """VERSION 5.8 ;
DESIGN chsim ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
- u1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10000 10000 ) N ;
- u2 sky130_fd_sc_hd__diode_2 + PLACED ( 40000 10000 ) N ;
END COMPONENTS
NETS 1 ;
- n1 ( u1 D ) ( u2 DIODE ) ;
END NETS
END DESIGN
"""


def build(path, diode_on_met2):
    layout = db.Layout()
    layout.read(os.path.join(KIT, "gds", "sky130_fd_sc_hd.gds"))
    top = layout.create_cell("chsim")
    top.insert(db.CellInstArray(layout.cell("sky130_fd_sc_hd__dfxtp_1").cell_index(), db.Trans(db.Point(10000, 10000))))
    top.insert(db.CellInstArray(layout.cell("sky130_fd_sc_hd__diode_2").cell_index(), db.Trans(db.Point(40000, 10000))))

    def square(number, datatype, x, y, half=85):
        top.shapes(layout.layer(number, datatype)).insert(db.Box(x - half, y - half, x + half, y + half))

    def wire(number, datatype, x0, y0, x1, y1, half=70):
        top.shapes(layout.layer(number, datatype)).insert(
            db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

    # D pin (LEF rect 1.37 0.715 1.65 1.665): li1 and mcon, met1, via, met2
    pin_x, pin_y = 11510, 11190
    for number, datatype, half in [(67, 20, 85), (67, 44, 85), (68, 20, 150), (68, 44, 75), (69, 20, 150)]:
        square(number, datatype, pin_x, pin_y, half)
    wire(69, 20, pin_x, pin_y, 311000, pin_y)
    # A stack to met5 at the far end, so that every metal has a shape
    for number, datatype, half in [(69, 44, 75), (70, 20, 150), (70, 44, 75), (71, 20, 150), (71, 44, 75), (72, 20, 150)]:
        square(number, datatype, 311000, pin_y, half)
    # Diode pin up to met2, then a met3 bridge down onto the wire
    diode_x, diode_y = 40460, 12200
    for number, datatype, half in [(67, 20, 85), (67, 44, 85), (68, 20, 150), (68, 44, 75), (69, 20, 150), (69, 44, 75)]:
        square(number, datatype, diode_x, diode_y, half)
    wire(70, 20, diode_x, diode_y, diode_x, pin_y, 150)
    square(69, 44, diode_x, pin_y, 75)
    if diode_on_met2:
        wire(69, 20, diode_x, diode_y, diode_x, pin_y)
    layout.write(path)


def run(folder, name, diode_on_met2):
    gds = os.path.join(folder, f"{name}.gds")
    def_file = os.path.join(folder, "case.def")
    report = os.path.join(folder, f"{name}.rpt")
    build(gds, diode_on_met2)
    open(def_file, "w").write(DEF)
    result = subprocess.run([sys.executable, CHECK, "--gds", gds, "--def", def_file,
                             "--tech-lef", os.path.join(KIT, "techlef", "sky130_fd_sc_hd__nom.tlef"),
                             "--lef", os.path.join(KIT, "lef", "sky130_fd_sc_hd.lef"),
                             "--report", report, "--jobs", "2"], capture_output=True, text=True)
    lines = open(report).read().splitlines() if os.path.isfile(report) else []
    return result.returncode, lines, result.stdout + result.stderr


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    failures = []
    status, lines, output = run(folder, "diode_on_met3", False)
    over = [line for line in lines if line.startswith("n1 ")]
    if status == 0 or not lines or lines[-1] != "antenna_gds: FAIL: 1 nets over the limit" or len(over) != 1:
        failures.append(f"diode joined on met3: expected one net over the limit, got status {status}: {output.strip()[-300:]}")
    else:
        fields = over[0].split()
        if fields[1] != "met2" or not 1600 < float(fields[2]) < 1700 or fields[3] != "400":
            failures.append(f"diode joined on met3: expected met2, ratio about 1667, limit 400; got {over[0]}")
        else:
            print(f"antenna_gds_test: diode joined on met3: {over[0]}")
    status, lines, output = run(folder, "diode_on_met2", True)
    if status != 0 or not lines or not lines[-1].startswith("antenna_gds: PASS"):
        failures.append(f"diode joined on met2: expected a pass, got status {status}: {output.strip()[-300:]}")
    else:
        print("antenna_gds_test: diode joined on met2: no net over the limit")
    for failure in failures:
        print(f"antenna_gds_test: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("antenna_gds_test: PASS")


if __name__ == "__main__":
    main()
