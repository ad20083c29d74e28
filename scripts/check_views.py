#!/usr/bin/env python3
# Usage: scripts/check_views.py [--limits signoff/lieksa_rrm.limits.toml] [--interface doc/interface.rst] build/lieksa_rrm/handoff
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib

CORNERS = ["slow", "typical", "fast"]
KIT_VIEWS = {"slow": "SS", "typical": "TT", "fast": "FF"}
EDGE_TOLERANCE_UM = 0.01
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6}


MISSES = []


def fail(message):
    for miss in MISSES:
        print(f"miss: {miss}")
    print(f"CHECK_VIEWS FAIL: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as stream:
        return stream.read()


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


# INTERFACE SPECIFICATION
def section(text, title, path):
    match = re.search(rf"^{re.escape(title)}\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.M | re.S)
    if not match:
        fail(f"{path}: no section '{title}'")
    return match.group(1)


def list_table(body, path, title):
    # The section's first list-table: it ends at the first unindented line
    # after its rows, so a later table of the section is not read into it.
    rows = []
    for line in body.splitlines():
        if rows and line.strip() and not line.startswith(" "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows and line.strip():
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2:
        fail(f"{path}: section '{title}' has no list-table")
    return rows[0], rows[1:]


def spread(cell, count, what, path):
    values = [value.strip() for value in cell.split(",")]
    if len(values) == 1:
        values = values * count
    if len(values) != count:
        fail(f"{path}: '{cell}' gives {len(values)} {what} for {count} ports")
    return values


def interface_ports(path):
    text = read(path)
    ports = {}

    header, rows = list_table(section(text, "Ports", path), path, "Ports")
    if header != ["Edge", "Port", "Dir", "Width", "Description"]:
        fail(f"{path}: Ports table header is {header}")
    for row in rows:
        if len(row) != 5:
            fail(f"{path}: Ports row {row} has {len(row)} cells")
        edge, names, directions, widths = row[:4]
        names = re.findall(r"``(\w+)``", names)
        if not names or edge not in ("north", "south", "east", "west"):
            fail(f"{path}: unparsed Ports row {row}")
        directions = spread(directions, len(names), "directions", path)
        widths = spread(widths, len(names), "widths", path)
        for name, direction, width in zip(names, directions, widths):
            if direction not in ("in", "out") or not width.isdigit():
                fail(f"{path}: unparsed direction '{direction}' or width '{width}' of {name}")
            for bit in bits(name, int(width)):
                ports[bit] = ("input" if direction == "in" else "output", edge)

    # Clocks and resets are one-bit inputs, placed by a sentence below their table.
    body = section(text, "Clocks and resets", path)
    header, rows = list_table(body, path, "Clocks and resets")
    names = [re.fullmatch(r"``(\w+)``", row[0]) for row in rows]
    if not all(names):
        fail(f"{path}: unparsed clock or reset row in {rows}")
    match = re.search(r"All (\w+) are on the (north|south|east|west) edge", body)
    if not match or NUMBERS.get(match.group(1)) != len(names):
        fail(f"{path}: no sentence places the {len(names)} clocks and resets on an edge")
    for name in names:
        ports[name.group(1)] = ("input", match.group(2))
    return ports


# ABSTRACT
def lef_pins(path, design):
    text = read(path)
    macro = re.search(rf"^MACRO {design}\n(.*?)^END {design}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    signals = {}
    supplies = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END (\S+)\n", body, re.M | re.S):
        name, pin_body, end = pin.groups()
        if end != name:
            fail(f"{path}: PIN {name} ends as {end}")
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        rects = re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin_body)
        if not direction or not use or not rects:
            fail(f"{path}: PIN {name} lacks a direction, use or shape")
        if use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        edges = set()
        for rect in rects:
            x1, y1, x2, y2 = map(float, rect)
            touched = {edge for edge, near in (("west", x1), ("east", width - x2), ("south", y1), ("north", height - y2))
                       if near <= EDGE_TOLERANCE_UM}
            edges.add(" and ".join(sorted(touched)) or "inside")
        signals[name] = (direction.group(1).lower(), " / ".join(sorted(edges)))
    count = len(re.findall(r"^  PIN ", body, re.M))
    if count != len(signals) + len(supplies):
        fail(f"{path}: {count} PIN lines, {len(signals) + len(supplies)} parsed")
    return (width, height), signals, supplies


# NETLIST
def netlist_ports(path, design):
    text = read(path)
    module = re.search(rf"^module {design}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path}: no module {design}")
    listed = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", module.group(2), re.M):
        direction, rest = declaration.groups()
        match = re.fullmatch(r"\s*(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*", rest)
        if not match:
            fail(f"{path}: unparsed declaration '{declaration.group(0).strip()}'")
        high, low, name = match.groups()
        if high is not None and int(low) != 0:
            fail(f"{path}: {name}[{high}:{low}] does not end at bit 0")
        for bit in bits(name, 1 if high is None else int(high) + 1):
            ports[bit] = direction
        if name not in listed:
            fail(f"{path}: {name} is declared but not in the port list")
    if len({re.sub(r"\[\d+\]$", "", bit) for bit in ports}) != len(listed):
        fail(f"{path}: {len(listed)} ports listed, not all declared")
    return ports


# LAYOUT
def gds_outline(path, design):
    try:
        import klayout.db as db
    except ImportError:
        fail(f"{sys.executable} has no klayout module (set PYTHON_EXE)")
    if not os.path.isfile(path):
        fail(f"no {path}")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        return tops, None
    box = layout.top_cell().dbbox()
    return tops, (box.left, box.bottom, box.right, box.top)


# TIMING MODEL
def budgets(limits_path):
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)
    timing = limits.get("timing", {})
    clock = next((entry for entry in timing.get("clock", [])
                  if entry["name"] == "clk" and "func" in entry.get("modes", ["func"])), None)
    if not clock:
        fail(f"{limits_path}: no clock clk in mode func")
    entries = [entry for entry in timing.get("port", []) if "func" in entry.get("modes", ["func"])]
    if not entries:
        fail(f"{limits_path}: no port budgets in mode func")
    return clock["period_ns"] * 1000, [value * 1000 for value in clock["uncertainty_ns"]], entries


def budget_of(port, key, entries):
    base = re.sub(r"\[\d+\]$", "", port)
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(base, entry["name"]):
            return [value * 1000 for value in entry[key]], entry
    return None, None


STA_SCRIPT = r"""
set_cmd_units -time ps
read_liberty {driver_library}
read_liberty {library}
read_verilog {wrapper}
link_design {design}_wrapper
create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -hold {hold_uncertainty} [get_clocks clk]
set_clock_uncertainty -setup {setup_uncertainty} [get_clocks clk]
# The model's arcs hold the block's own clock tree, which OpenSTA takes out
# again for an ideal clock, so the clock is propagated (with no tree outside).
set_propagated_clock [get_clocks clk]
foreach pin [get_pins u_block/*] {{
  puts "PIN [get_property $pin lib_pin_name] [get_property $pin direction]"
}}
source {delays}
foreach port {{{judged}}} {{
  set direction [get_property [get_ports $port] direction]
  set way [expr {{$direction eq "input" ? "-from" : "-to"}}]
  foreach {{check kind}} {{setup max hold min}} {{
    set paths [find_timing_paths $way [get_ports $port] -path_delay $kind]
    if {{[llength $paths]}} {{
      puts "SLACK $port $check [get_property [lindex $paths 0] slack]"
    }} else {{
      puts "SLACK $port $check none"
    }}
  }}
}}
puts "STA DONE"
"""


def check_liberty(folder, design, corner, netlist, supplies, limits_path, sta, kit_libraries, misses):
    library = os.path.join(folder, f"{design}_{corner}.lib")
    # The specification's port driver, from the kit's view of the same corner
    driver_library = os.path.join(kit_libraries, f"asap7sc7p5t_INVBUF_RVT_{KIT_VIEWS[corner]}_nldm_220122.lib")
    read(driver_library)
    latency_path = os.path.join(folder, f"{design}_{corner}.latency")
    read(library)
    latencies = dict(line.split() for line in read(latency_path).splitlines() if line.strip())
    if "clk" not in latencies:
        fail(f"{latency_path}: no mean arrival of clk")
    latency = float(latencies["clk"])
    period, (hold_uncertainty, setup_uncertainty), entries = budgets(limits_path)

    # Budgets count from the mean clock arrival at the port registers, so the
    # outside world's registers are clocked that much after the block's pin.
    delays = []
    judged = []
    skipped = []
    for port, direction in sorted(netlist.items()):
        if port == "clk":
            continue
        key = "input_ns" if direction == "input" else "output_ns"
        window, entry = budget_of(port, key, entries)
        if window is None:
            skipped.append(port)
            continue
        low, high = window
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        if direction == "input":
            late, early = latency + high, latency + low
        else:
            late, early = high - latency, low - latency
        if direction == "input" and "driver" in entry:
            delays.append(f"set_driving_cell -lib_cell {entry['driver']} -pin Y [get_ports {{{port}}}]")
        if direction == "output" and "load_ff" in entry:
            delays.append(f"set_load {entry['load_ff']} [get_ports {{{port}}}]")
        delays.append(f"{command} -clock clk -max {late:.1f} [get_ports {{{port}}}]")
        delays.append(f"{command} -clock clk -min {early:.1f} [get_ports {{{port}}}]")
        judged.append((port, low, high))

    with tempfile.TemporaryDirectory() as scratch:
        wrapper = os.path.join(scratch, "wrapper.v")
        with open(wrapper, "w") as stream:
            bases = {}
            for port, direction in netlist.items():
                base = re.sub(r"\[\d+\]$", "", port)
                bases.setdefault(base, [direction, 0])[1] += 1
            stream.write(f"module {design}_wrapper ({', '.join(sorted(bases))});\n")
            for base, (direction, width) in sorted(bases.items()):
                vector = f"[{width - 1}:0] " if width > 1 else ""
                stream.write(f"  {direction} {vector}{base};\n")
            connections = ", ".join(f".{base}({base})" for base in sorted(bases))
            stream.write(f"  {design} u_block ({connections});\nendmodule\n")
        delays_path = os.path.join(scratch, "delays.tcl")
        with open(delays_path, "w") as stream:
            stream.write("\n".join(delays) + "\n")
        judged_list = " ".join("{%s}" % port for port, _, _ in judged)
        script = os.path.join(scratch, "check.tcl")
        with open(script, "w") as stream:
            stream.write(STA_SCRIPT.format(library=library, wrapper=wrapper, design=design,
                                           period=period, hold_uncertainty=hold_uncertainty,
                                           setup_uncertainty=setup_uncertainty, delays=delays_path,
                                           driver_library=driver_library,
                                           judged=judged_list))
        try:
            result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script], capture_output=True,
                                    text=True, timeout=900)
        except FileNotFoundError:
            fail(f"no {sta} on PATH")
        except subprocess.TimeoutExpired:
            fail(f"{sta} on {library} timed out")
    output = result.stdout + result.stderr
    # A constraint on a port that OpenSTA cannot find is only a warning there.
    if result.returncode != 0 or "STA DONE" not in output or re.search(r"^(Error|\[ERROR)|not found", output, re.M):
        print(output[-3000:])
        fail(f"{sta} could not read or time {library}")

    pins = {}
    slacks = {}
    for line in output.splitlines():
        if line.startswith("PIN "):
            _, name, direction = line.split()
            pins[name] = direction
        elif line.startswith("SLACK "):
            _, port, check, value = line.split()
            slacks[(port, check)] = None if value == "none" else float(value)
    for supply in supplies:
        pins.pop(supply, None)
    if set(pins) != set(netlist):
        missing = sorted(set(netlist) - set(pins))[:5]
        extra = sorted(set(pins) - set(netlist))[:5]
        misses.append(f"{corner}: Liberty pins differ from the netlist (missing {missing}, extra {extra})")
    for port, direction in netlist.items():
        if port in pins and pins[port] != direction:
            misses.append(f"{corner}: {port} is {pins[port]} in Liberty, {direction} in the netlist")

    for check in ("setup", "hold"):
        values = [(slacks.get((port, check)), port, high if check == "setup" else low)
                  for port, low, high in judged]
        unarced = [port for value, port, _ in values if value is None]
        timed = sorted((value, port, high) for value, port, high in values if value is not None)
        if unarced:
            misses.append(f"{corner}: {len(unarced)} budgeted ports have no {check} arc, such as {unarced[:3]}")
        if not timed:
            misses.append(f"{corner}: no {check} arc at any budgeted port")
            continue
        side = "most" if check == "setup" else "least"
        worst, port, budget = timed[0]
        negative = [item for item in timed if item[0] < 0]
        print(f"liberty {corner}: {check} worst {worst:+.1f} ps at {port} ({budget:.0f} ps outside at {side}), "
              f"{len(negative)} of {len(timed)} ports negative")
        for value, port, budget in negative[:5]:
            misses.append(f"{corner}: {check} slack {value:+.1f} ps at {port}, with {budget:.0f} ps outside at {side}")
        if len(negative) > 5:
            misses.append(f"{corner}: {len(negative) - 5} more ports with negative {check} slack")
    print(f"liberty {corner}: clk mean arrival {latency:.1f} ps, {len(judged)} ports budgeted by the "
          f"specification, {len(skipped)} not (clocks, resets, ring and scan)")


FLAT_SCRIPT = r"""
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_verilog {netlist}
link_design {design}
{parasitics}
read_sdc {sdc}
{report}
puts "STA DONE"
"""

FLAT_REPORT = r"""
report_parasitic_annotation -report_unannotated
puts "WORST setup [sta::format_time [sta::worst_slack_cmd max] 1]"
puts "WORST hold [sta::format_time [sta::worst_slack_cmd min] 1]"
"""


# NETLIST, SPEF AND SDC TOGETHER
def check_flat(folder, design, mode, sta, kit_libraries, macro_libraries, misses):
    libraries = sorted(os.path.join(kit_libraries, name) for name in os.listdir(kit_libraries)
                       if re.fullmatch(r"asap7sc7p5t_\w+_SS_nldm_\d+\.lib", name))
    libraries += macro_libraries
    if len(libraries) < 16:
        fail(f"{kit_libraries} lacks the kit's slow views ({len(libraries)} files with the macros)")
    netlist = os.path.join(folder, f"{design}.v")
    sdc = os.path.join(folder, f"{design}_{mode}.sdc")
    spef = os.path.join(folder, f"{design}_slow.spef")
    for path in (netlist, sdc, spef, *libraries):
        if not os.path.isfile(path):
            fail(f"no {path}")
    timed = mode == "func"
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "flat.tcl")
        with open(script, "w") as stream:
            stream.write(FLAT_SCRIPT.format(libraries=" ".join(libraries), netlist=netlist, design=design, sdc=sdc,
                                            parasitics=f"read_spef {spef}" if timed else "",
                                            report=FLAT_REPORT if timed else ""))
        try:
            result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script], capture_output=True,
                                    text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"{sta} on the {mode} constraints timed out")
    output = result.stdout + result.stderr
    if result.returncode != 0 or "STA DONE" not in output or re.search(r"^(Error|\[ERROR)", output, re.M):
        print(output[-3000:])
        fail(f"{sta} could not read the netlist with {sdc}")
    # Fill, decap and tap cells have no Liberty and stand as black boxes.
    physical = re.compile(r"module (FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(L|R|SL) not found\. Creating black box")
    unresolved = [line for line in output.splitlines() if "not found" in line and not physical.search(line)]
    black_boxes = len([line for line in output.splitlines() if physical.search(line)])
    for line in unresolved[:5]:
        misses.append(f"{mode} SDC: {line.strip()}")
    if len(unresolved) > 5:
        misses.append(f"{mode} SDC: {len(unresolved) - 5} more names not found")
    if not timed:
        print(f"sdc {mode}: read on the netlist, {len(unresolved)} names not found, "
              f"{black_boxes} kinds of fill, decap and tap cell as black boxes")
        return
    worst = dict(re.findall(r"^WORST (setup|hold) (\S+)", output, re.M))
    annotation = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", output, re.M)
    if len(worst) != 2 or len(annotation) != 2:
        print(output[-3000:])
        fail("no worst slack or annotation report from the flat session")
    # The tree builder's dummy loads drive nothing, so their outputs have no
    # net to annotate.
    listed = re.search(r"^Found \d+ unannotated drivers\.\n(.*?)^Found", output, re.M | re.S)
    pins = listed.group(1).split() if listed else []
    text = read(netlist)
    floating = []
    for pin in pins:
        instance, _, name = pin.rpartition("/")
        start = text.find(f" {instance} (")
        statement = text[start:text.find(";", start)] if start >= 0 else ""
        if statement and f".{name}(" not in statement:
            floating.append(pin)
    missing = sum(int(count) for count, _ in annotation) - len(floating)
    if missing:
        misses.append(f"slow SPEF: {missing} connected drivers unannotated or partly annotated")
    print(f"sdc {mode} with slow SPEF: read on the netlist, {len(unresolved)} names not found, "
          f"{missing} connected drivers without parasitics ({len(floating)} unconnected outputs left out); worst setup {worst['setup']} ps, hold {worst['hold']} ps "
          f"at the slow corner (figures only, judged by sign-off)")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and hold them to the interface")
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("--design", default="lieksa_rrm")
    parser.add_argument("--limits", default="signoff/lieksa_rrm.limits.toml")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--kit-libraries", default="build/lieksa_rrm/lib", help="the kit's uncompressed Liberty views")
    parser.add_argument("--macro-libraries", nargs="+", default=[
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM", f"{macro}.lib")
        for macro in ("fakeram7_256x256", "fakeram7_64x28", "fakeram_32x46")])
    args = parser.parse_args()
    folder, design = args.folder, args.design
    misses = MISSES

    # PORTS AND SIDES
    specified = interface_ports(args.interface)
    (width, height), lef, supplies = lef_pins(os.path.join(folder, f"{design}.lef"), design)
    netlist = netlist_ports(os.path.join(folder, f"{design}.v"), design)
    print(f"lef: {len(lef)} signal pins, supply pins {' '.join(sorted(supplies))}, outline {width} x {height} um")
    print(f"netlist: {len(netlist)} port bits; interface specification: {len(specified)} port bits")
    if not supplies:
        misses.append("the LEF has no supply pins")
    for name, source in (("LEF", lef), ("netlist", netlist)):
        for port in sorted(set(specified) - set(source)):
            misses.append(f"{port} is in the interface specification but not in the {name}")
        for port in sorted(set(source) - set(specified)):
            misses.append(f"{port} is in the {name} but not in the interface specification")
    for port, (direction, edge) in sorted(specified.items()):
        if port in lef:
            if lef[port][0] != direction:
                misses.append(f"{port} is {lef[port][0]} in the LEF, {direction} in the specification")
            if lef[port][1] != edge:
                misses.append(f"{port} is on the {lef[port][1]} edge in the LEF, {edge} in the specification")
        if port in netlist and netlist[port] != direction:
            misses.append(f"{port} is {netlist[port]} in the netlist, {direction} in the specification")
    sides = {}
    for port, (_, edge) in lef.items():
        sides[edge] = sides.get(edge, 0) + 1
    print("lef sides: " + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())))

    # GDS
    tops, box = gds_outline(os.path.join(folder, f"{design}.gds"), design)
    if box is None:
        misses.append(f"the GDS has top cells {tops}, not {design} alone")
    else:
        left, bottom, right, top = box
        print(f"gds: top cell {design}, extent {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} um")
        if left < -EDGE_TOLERANCE_UM or bottom < -EDGE_TOLERANCE_UM or \
           right > width + EDGE_TOLERANCE_UM or top > height + EDGE_TOLERANCE_UM:
            misses.append(f"the GDS reaches outside the LEF outline {width} x {height} um")

    # LIBERTY
    for corner in args.corners:
        check_liberty(folder, design, corner, netlist, supplies, args.limits, args.sta, args.kit_libraries, misses)

    # NETLIST WITH SPEF AND SDC
    for mode in ("func", "shift"):
        check_flat(folder, design, mode, args.sta, args.kit_libraries, args.macro_libraries, misses)

    if misses:
        fail(f"{len(misses)} misses")
    print("CHECK_VIEWS PASS")


if __name__ == "__main__":
    main()
