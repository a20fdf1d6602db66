#!/usr/bin/env python3
# =============================================================================
# decap_figures.py: decap capacitance, leakage and fill of a layout
# =============================================================================
"""Print the decap and fill figures of one or more final DEFs.

The kit's Liberty has no decap cell, so each cell's capacitance and leakage
come from its transistors in the kit's CDL netlist, simulated in ngspice
with the TT models at 0.70 V and 25 C (the corner of the TT Liberty). The
capacitance is the imaginary part of the supply current at 100 MHz under a
1 V AC source, over 2 pi f. The leakage is the DC supply current times the
supply.

Usage: decap_figures.py LEVEL=DEF [LEVEL=DEF ...]
"""

import collections
import math
import os
import re
import subprocess
import sys
import tempfile

PDK          = os.environ.get("ASAP7_PDK", "/opt/pdk/asap7")
NETLIST_DIR  = os.path.join(PDK, "netlist")
MODEL_FILE   = os.path.join(PDK, "models", "ngspice", "7nm_TT.pm")
OSDI_FILE    = os.path.join(PDK, "models", "osdi", "bsimcmg.osdi")
LEF_DIR      = os.environ.get("KIT_LEF_DIR", "build/kit/lef")

SUPPLY       = 0.70
FREQUENCY    = 100e6
SIZES        = (1, 2, 4, 6, 10)
FLAVOURS     = ("R", "L", "SL")
NEAR_UM      = 5.0
CLOCK_CELLS  = re.compile(r"^(BUF|INV|ICG|CKINV)")


def decap_subcircuit(flavour, size):
    """The decap's subcircuit from the kit's CDL, in ngspice's form."""
    name = f"DECAPx{size}_ASAP7_75t_{flavour}"
    lines = []
    with open(os.path.join(NETLIST_DIR, f"asap7sc7p5t_28_{flavour}.cdl")) as cdl:
        inside = False
        for line in cdl:
            if line.upper().startswith(".SUBCKT " + name.upper() + " "):
                inside = True
            if inside:
                # BSIM-CMG takes fins, not a width, and osdi devices start with N
                line = re.sub(r"\s+w=\S+", "", line)
                lines.append(re.sub(r"^M", "N", line))
                if line.upper().startswith(".ENDS"):
                    break
    if not lines:
        sys.exit(f"decap_figures: {name} is not in the kit's CDL")
    return name, "".join(lines)


def simulate():
    """Capacitance (F) and leakage (W) of every decap master, by ngspice."""
    deck = [f"* decap cells at TT, {SUPPLY} V", f".include {MODEL_FILE}", ".temp 25"]
    sources = {}
    for flavour in FLAVOURS:
        for size in SIZES:
            name, text = decap_subcircuit(flavour, size)
            deck.append(text)
            node = f"s_{flavour}_{size}"
            sources[name] = f"v_{flavour.lower()}_{size}"
            deck.append(f"{sources[name]} {node} 0 DC {SUPPLY} AC 1")
            deck.append(f"x_{flavour}_{size} {node} 0 {name}")
    deck += [".control", "op"]
    deck += [f"print i({source})" for source in sources.values()]
    deck += [f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}"]
    deck += [f"print imag(i({source}))" for source in sources.values()]
    deck += [".endc", ".end", ""]

    with tempfile.TemporaryDirectory() as work:
        with open(os.path.join(work, ".spiceinit"), "w") as init:
            init.write(f"osdi {OSDI_FILE}\n")
        with open(os.path.join(work, "decap.cir"), "w") as circuit:
            circuit.write("\n".join(deck))
        run = subprocess.run(["ngspice", "-b", "decap.cir"], cwd=work, capture_output=True, text=True)
    values = collections.defaultdict(list)
    for line in run.stdout.splitlines():
        match = re.match(r"^(?:imag\()?i\((v_\w+)\)\)? = ([-+0-9.eE]+)", line.strip())
        if match:
            values[match.group(1)].append(float(match.group(2)))

    figures = {}
    for name, source in sources.items():
        if len(values[source]) != 2:
            sys.exit(f"decap_figures: ngspice gave no figures for {name}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        current, imaginary = values[source]
        figures[name] = (abs(imaginary) / (2 * math.pi * FREQUENCY), abs(current) * SUPPLY)
    return figures


def cell_widths():
    widths = {}
    for name in os.listdir(LEF_DIR):
        if not name.endswith(".lef"):
            continue
        with open(os.path.join(LEF_DIR, name)) as lef:
            master = None
            for line in lef:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and master:
                    widths[master] = (float(match.group(1)), float(match.group(2)))
    return widths


def read_def(path):
    """Placed components and the members of clock nets of a DEF."""
    units = 1000.0
    components = {}
    clock_members = set()
    section = None
    net_members = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
            elif section == "NETS":
                if re.match(r"\s*- ", line):
                    net_members = []
                net_members += re.findall(r"\( (\S+) \S+ \)", line)
                if "+ USE CLOCK" in line:
                    clock_members.update(net_members)
    return components, clock_members


def foreign_gaps(components):
    """Gaps of decap and fill, and those whose threshold voltage no neighbour has."""
    rows = collections.defaultdict(list)
    for master, x, y, orient in components.values():
        if re.search(r"_ASAP7_75t_(R|L|SL)$", master):
            rows[y].append((x, master))
    gaps = foreign = 0
    for cells in rows.values():
        cells.sort()
        index = 0
        while index < len(cells):
            if not cells[index][1].startswith(("DECAP", "FILLER")):
                index += 1
                continue
            end = index
            while end < len(cells) and cells[end][1].startswith(("DECAP", "FILLER")):
                end += 1
            flavours = {master.rsplit("_", 1)[1] for x, master in cells[index:end]}
            neighbours = {cells[i][1].rsplit("_", 1)[1] for i in (index - 1, end) if 0 <= i < len(cells)}
            gaps += 1
            foreign += not flavours <= neighbours
            index = end
    return gaps, foreign


def box(component, widths):
    master, x, y, orient = component
    width, height = widths.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


def near(boxes, targets):
    """Which boxes lie within NEAR_UM of a target, by a bucket grid."""
    grid = collections.defaultdict(list)
    for target in targets:
        for gx in range(int((target[0] - NEAR_UM) // NEAR_UM), int((target[2] + NEAR_UM) // NEAR_UM) + 1):
            for gy in range(int((target[1] - NEAR_UM) // NEAR_UM), int((target[3] + NEAR_UM) // NEAR_UM) + 1):
                grid[gx, gy].append(target)
    found = []
    for item in boxes:
        key = (int(item[0] // NEAR_UM), int(item[1] // NEAR_UM))
        found.append(any(distance(item, target) <= NEAR_UM for target in grid.get(key, ())))
    return found


def main():
    levels = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not levels or any(len(level) != 2 for level in levels):
        sys.exit(__doc__)
    figures = simulate()
    widths = cell_widths()

    print("Decap cells at TT, 0.70 V, 25 C (kit CDL in ngspice)")
    print(f"  {'Cell':<24} {'fF':>8} {'pW':>8}")
    for name, (capacitance, leakage) in figures.items():
        print(f"  {name:<24} {capacitance * 1e15:8.3f} {leakage * 1e12:8.2f}")

    for level, path in levels:
        components, clock_members = read_def(path)
        decaps = [c for c in components.values() if c[0].startswith("DECAP")]
        fill = [c for c in components.values() if c[0].startswith("FILLER")]
        clocks = [box(c, widths) for name, c in components.items()
                  if name in clock_members and CLOCK_CELLS.match(c[0])]
        macros = [box(c, widths) for c in components.values() if c[0].startswith("fakeram")]
        decap_boxes = [box(c, widths) for c in decaps]
        by_clock = near(decap_boxes, clocks)
        by_macro = near(decap_boxes, macros) if macros else [False] * len(decaps)

        capacitance = sum(figures[c[0]][0] for c in decaps)
        leakage = sum(figures[c[0]][1] for c in decaps)
        clock_share = sum(figures[c[0]][0] for c, hit in zip(decaps, by_clock) if hit)
        macro_share = sum(figures[c[0]][0] for c, hit in zip(decaps, by_macro) if hit)
        decap_area = sum(widths[c[0]][0] * widths[c[0]][1] for c in decaps)
        fill_area = sum(widths[c[0]][0] * widths[c[0]][1] for c in fill)
        counts = collections.Counter(c[0].split("_")[0] for c in decaps)

        print()
        print(f"{level} ({path})")
        print(f"  decap cells          {len(decaps):10d}   " + ", ".join(f"{k} {counts[k]}" for k in sorted(counts)))
        print(f"  decap area           {decap_area:10.1f} um2")
        print(f"  capacitance          {capacitance * 1e12:10.2f} pF")
        print(f"  within {NEAR_UM:g} um of clock {clock_share * 1e12:10.2f} pF   ({len(clocks)} clock buffers and gates)")
        if macros:
            print(f"  within {NEAR_UM:g} um of macro {macro_share * 1e12:10.2f} pF   ({len(macros)} macros)")
        print(f"  leakage at TT        {leakage * 1e9:10.3f} nW")
        gaps, foreign = foreign_gaps(components)
        print(f"  gaps filled          {gaps:10d}   {foreign} with a threshold voltage that no neighbour has")
        print(f"  fill cells left      {len(fill):10d}")
        print(f"  fill area left       {fill_area:10.1f} um2")


if __name__ == "__main__":
    main()
