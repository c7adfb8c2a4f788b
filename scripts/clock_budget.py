import gzip
import math
import os
import pathlib
import re

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CORNERS = ["SS", "FF"]
PORT_SLEW = 20.0  # ps, at the input of the port's driver

# CLOCK CHAIN
# Each stage drives a net with its path to the farthest load and its whole wire length. A point-to-point net
# has its loads at the far end. On a spread net the loads and the wire hang evenly along the path, so the far
# load sees the path's resistance against half of the net's capacitance.
# Columns: stage, stage it hangs from, driver, path um, wire um, layer, load count, load cell, spread
STAGES = [
    ("1", None, "BUFx4_ASAP7_75t_R", 3, 3, "M4", 1, "BUFx24_ASAP7_75t_L", False),
    ("2", "1", "BUFx24_ASAP7_75t_L", 101, 101, "M7", 2, "BUFx24_ASAP7_75t_L", False),
    ("3", "2", "BUFx24_ASAP7_75t_L", 141, 141, "M6", 2, "BUFx24_ASAP7_75t_L", False),
    ("4", "3", "BUFx24_ASAP7_75t_L", 70, 140, "M6", 2, "BUFx24_ASAP7_75t_L", True),
    ("5", "4", "BUFx24_ASAP7_75t_L", 60, 150, "M5", 4, "BUFx24_ASAP7_75t_L", True),
    ("6", "5", "BUFx24_ASAP7_75t_L", 60, 200, "M5", 12, "BUFx4_ASAP7_75t_L", True),
    ("7", "6", "BUFx4_ASAP7_75t_L", 3, 3, "M3", 1, "ICGx8DC_ASAP7_75t_L", False),
    ("8", "7", "ICGx8DC_ASAP7_75t_L", 40, 100, "M4", 6, "BUFx12_ASAP7_75t_L", True),
    ("9", "8", "BUFx12_ASAP7_75t_L", 30, 120, "M3", 48, "SDFHx1_ASAP7_75t_L", True),
    ("7u", "6", "BUFx12_ASAP7_75t_L", 40, 80, "M4", 4, "BUFx12_ASAP7_75t_L", True),
    ("8u", "7u", "BUFx12_ASAP7_75t_L", 40, 80, "M4", 4, "BUFx12_ASAP7_75t_L", True),
    ("9u", "8u", "BUFx12_ASAP7_75t_L", 30, 120, "M3", 48, "SDFHx1_ASAP7_75t_L", True),
]
TRUNK = ["1", "2", "3", "4", "5"]
GATED = ["6", "7", "8", "9"]
UNGATED = ["6", "7u", "8u", "9u"]
CLOCK_GATE = "8"
CELL_PINS = {"BUF": ("A", "Y"), "ICG": ("CLK", "GCLK"), "SDFH": ("CLK", None)}  # clock input, output


# LIBERTY
def block(text, header):
    match = re.search(header + r"\s*\{", text)
    assert match, f"no {header} in library"
    depth = 0
    for position in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[match.end():position]
    raise AssertionError(f"unbalanced braces after {header}")


def numbers(group, name):
    match = re.search(name + r"\s*\((.*?)\)\s*;", group, re.S)
    assert match, f"no {name} in table"
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]
    return rows if name == "values" else rows[0]


def load_libraries(corner):
    folder = PLATFORM / "lib" / "NLDM"
    names = [f"asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz",
             f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
             f"asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"]
    texts = []
    for name in names:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(folder / name, "rt") as handle:
            text = handle.read()
        assert 'time_unit : "1ps"' in text and "capacitive_load_unit (1,ff)" in text, f"units of {name}"
        texts.append(text)
    return texts


def cell_text(libraries, cell):
    found = [text for text in libraries if f"cell ({cell})" in text]
    assert len(found) == 1, f"cell {cell} found in {len(found)} libraries"
    return found[0], block(found[0], rf"\bcell \({cell}\)")


def pin_capacitance(libraries, cell, pin):
    _, body = cell_text(libraries, cell)
    match = re.search(r"\bcapacitance : ([0-9.eE+-]+);", block(body, rf"\bpin \({pin}\)"))
    assert match, f"no capacitance on {cell}/{pin}"
    return float(match.group(1))


def rise_tables(libraries, cell, source, sink):
    text, body = cell_text(libraries, cell)
    pin = block(body, rf"\bpin \({sink}\)")
    arcs = [group for group in re.split(r"\btiming \(\)\s*\{", pin)[1:]
            if f'related_pin : "{source}"' in group and "cell_rise" in group]
    assert len(arcs) == 1, f"{cell} {source}->{sink}: {len(arcs)} arcs with a rise table"
    tables = []
    for kind in ["cell_rise", "rise_transition"]:
        match = re.search(kind + r"\s*\((\w+)\)\s*\{(.*?)\}", arcs[0], re.S)
        assert match, f"{cell} {source}->{sink}: no {kind}"
        template = block(text, rf"lu_table_template \({match.group(1)}\)")
        assert "variable_1 : input_net_transition" in template, f"axes of {match.group(1)}"
        assert "variable_2 : total_output_net_capacitance" in template, f"axes of {match.group(1)}"
        table = (numbers(match.group(2), "index_1"), numbers(match.group(2), "index_2"),
                 numbers(match.group(2), "values"))
        assert len(table[2]) == len(table[0]) and len(table[2][0]) == len(table[1]), f"{cell} {kind} shape"
        tables.append(table)
    return tables


# Edge segments are extended linearly, so a point beyond the table is extrapolated, not clamped.
def lookup(table, slew, load, notes, label):
    slews, loads, values = table
    if not slews[0] <= slew <= slews[-1] or not loads[0] <= load <= loads[-1]:
        notes.add(f"{label}: slew {slew:.1f} ps, load {load:.1f} fF outside "
                  f"{slews[0]:g}..{slews[-1]:g} ps, {loads[0]:g}..{loads[-1]:g} fF")
    row = min(max(sum(value <= slew for value in slews) - 1, 0), len(slews) - 2)
    column = min(max(sum(value <= load for value in loads) - 1, 0), len(loads) - 2)
    u = (slew - slews[row]) / (slews[row + 1] - slews[row])
    v = (load - loads[column]) / (loads[column + 1] - loads[column])
    return ((1 - u) * (1 - v) * values[row][column] + u * (1 - v) * values[row + 1][column]
            + (1 - u) * v * values[row][column + 1] + u * v * values[row + 1][column + 1])


# WIRE RC
def layer_rc():
    rc = {}
    for line in (PLATFORM / "setRC.tcl").read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    assert all(f"M{level}" in rc for level in range(2, 8)), "setRC.tcl lacks a layer of M2..M7"
    return rc


def pins(cell):
    found = [arc for prefix, arc in CELL_PINS.items() if cell.startswith(prefix)]
    assert len(found) == 1, f"no clock pins known for {cell}"
    return found[0]


# STAGE TIMING
def propagate(corner, rc):
    libraries = load_libraries(corner)
    notes = set()
    results = {}
    for name, parent, driver, path, length, layer, count, load_cell, spread in STAGES:
        resistance = rc[layer][0] * path  # kohm
        wire = rc[layer][1] * length  # fF
        pin_load = count * pin_capacitance(libraries, load_cell, pins(load_cell)[0])
        slew_in = results[parent]["slew"] if parent else PORT_SLEW
        start = results[parent]["arrival"] if parent else 0.0
        delay_table, slew_table = rise_tables(libraries, driver, *pins(driver))
        total = wire + pin_load
        label = f"{corner} stage {name} {driver}"
        cell_delay = lookup(delay_table, slew_in, total, notes, label)
        slew_out = lookup(slew_table, slew_in, total, notes, label)
        assert cell_delay > 0 and slew_out > 0, f"{label}: table gave {cell_delay}, {slew_out}"

        far_charge = total / 2 if spread else wire / 2 + pin_load
        wire_delay = resistance * far_charge
        slew_far = math.hypot(slew_out, 2.2 * resistance * far_charge)
        results[name] = dict(driver=driver, wire=f"{path}/{length} um {layer}", load=total, cell=cell_delay,
                             net=wire_delay, slew=slew_far, arrival=start + cell_delay + wire_delay)
    return results, notes


def span(results, names):
    return sum(results[name]["cell"] + results[name]["net"] for name in names)


# REPORT
rc = layer_rc()
totals = {}
for corner in CORNERS:
    results, notes = propagate(corner, rc)
    print(f"{corner} corner (ps, fF)")
    print(f"{'stage':6}{'driver':22}{'wire':>12}{'load':>8}{'cell':>8}{'wire':>8}{'slew':>8}{'arrival':>9}")
    for name, row in results.items():
        print(f"{name:6}{row['driver']:22}{row['wire']:>12}{row['load']:8.1f}{row['cell']:8.1f}"
              f"{row['net']:8.1f}{row['slew']:8.1f}{row['arrival']:9.1f}")
    trunk, gated, ungated = span(results, TRUNK), span(results, GATED), span(results, UNGATED)
    gate = results[CLOCK_GATE]["cell"] + results[CLOCK_GATE]["net"]
    totals[corner] = dict(gated=gated, ungated=ungated, gate=gate)
    print(f"port to partition pin (1-5)      {trunk:8.1f}")
    print(f"pin to register, gated (6-9)     {gated:8.1f}")
    print(f"pin to register, ungated (6,7u-9u){ungated:7.1f}")
    print(f"gated minus ungated              {gated - ungated:8.1f}")
    print(f"port to register, gated          {trunk + gated:8.1f}")
    print(f"port to register, ungated        {trunk + ungated:8.1f}")
    print(f"clock gate stage ({CLOCK_GATE})             {gate:8.1f}")
    for note in sorted(notes):
        print(f"extrapolated: {note}")
    print()

print("FF/SS ratio")
for key, title in [("gated", "gated branch"), ("ungated", "ungated branch"), ("gate", "clock gate")]:
    print(f"{title:16}{totals['FF'][key] / totals['SS'][key]:8.3f}")
