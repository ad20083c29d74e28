#!/usr/bin/env python3
# Usage: scripts/scan_shift/chains.py NETLIST CHAINS OUT.svh KIT_VERILOG...   traces each chain and writes its length and polarity for the bench
import re
import sys

CHAINS = 16
MAX_STEPS = 200_000


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_chain_list(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 6 or fields[0] != "chain" or not fields[1].isdigit() or not fields[5].isdigit():
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            index = int(fields[1])
            if index in chains:
                fail(f"{path}:{number}: chain {index} listed twice")
            chains[index] = {"clock": fields[2], "scan_in": fields[3], "scan_out": fields[4], "length": int(fields[5])}
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    # Chains 0 to 14 shift on clk and chain 15 on ring_clk.
    for index, chain in chains.items():
        clock = "ring_clk" if index == CHAINS - 1 else "clk"
        if chain["clock"] != clock or chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            fail(f"chain {index} is listed on {chain['clock']} from {chain['scan_in']} to {chain['scan_out']}, "
                 f"not on {clock} from scan_in[{index}] to scan_out[{index}]")
        if chain["length"] < 1:
            fail(f"chain {index} has no cell")
    return chains


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//.*", "", stream.read())
        for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declared in re.findall(r"\boutput\b([^;]*);", body):
                declared = re.split(r"\b(?:input|inout)\b", declared)[0]
                declared = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]|\)", " ", declared)
                pins.update(word for word in re.split(r"[\s,]+", declared) if word)
            outputs[name] = pins
    return outputs


def net_name(text):
    return re.sub(r"\s+", "", text)


def read_netlist(path, outputs):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//.*", "", stream.read()), flags=re.S)
    match = re.search(r"\bmodule\s+lieksa_rrm\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path} has no module lieksa_rrm")
    drivers = {}
    scan_cells = set()
    body = match.group(1)
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not assign:
                fail(f"{path}: unparsed statement: {statement[:80]}")
            drivers[net_name(assign.group(1))] = ("assign", "assign", "", net_name(assign.group(2)))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance:
            if statement.startswith("(") or statement.startswith(")"):
                continue
            fail(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, connections = instance.groups()
        if cell not in outputs:
            fail(f"{path}: no model of cell {cell} ({name})")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = net_name(net)
        if cell.startswith("SDF"):
            scan_cells.add(name)
        for pin, net in pins.items():
            if pin in outputs[cell] and net and not net.startswith("{"):
                if net in drivers:
                    fail(f"{path}: net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, cell, pin, pins)
    return drivers, scan_cells


def trace(index, chain, drivers):
    """Walk back from the scan output to the scan input, counting scan cells and inversions."""
    net = chain["scan_out"]
    cells = []
    inverted = 0
    for _ in range(MAX_STEPS):
        if net == chain["scan_in"]:
            return cells, inverted
        if net not in drivers:
            fail(f"chain {index}: {net} has no driver, so the chain does not reach {chain['scan_in']}")
        name, cell, pin, pins = drivers[net]
        if cell == "assign":
            net = pins
        elif cell.startswith("SDFH") and pin == "QN":
            cells.append(name)
            inverted ^= 1
            net = pins.get("SI", "")
        elif cell.startswith("INV"):
            inverted ^= 1
            net = pins.get("A", "")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        else:
            fail(f"chain {index}: passes through {cell} {name} pin {pin}")
    fail(f"chain {index}: no end after {MAX_STEPS} steps, a loop")


def main():
    if len(sys.argv) < 5:
        fail("usage: chains.py NETLIST CHAINS OUT.svh KIT_VERILOG...")
    netlist, listing, header, models = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    chains = read_chain_list(listing)
    outputs = read_outputs(models)
    drivers, scan_cells = read_netlist(netlist, outputs)

    seen = {}
    lengths = []
    inversions = []
    for index in range(CHAINS):
        cells, inverted = trace(index, chains[index], drivers)
        for cell in cells:
            if cell in seen:
                fail(f"{cell} is on chains {seen[cell]} and {index}")
            seen[cell] = index
        if len(cells) != chains[index]["length"]:
            fail(f"chain {index} has {len(cells)} scan cells in {netlist}, but {chains[index]['length']} in {listing}")
        lengths.append(len(cells))
        inversions.append(inverted)
        print(f"chain {index:2d} {chains[index]['clock']:8s} {len(cells):5d} cells, {'inverting' if inverted else 'not inverting'}")
    if len(seen) != len(scan_cells):
        loose = sorted(scan_cells - set(seen))
        fail(f"{len(loose)} scan cells are on no chain, such as {', '.join(loose[:3])}")

    # Flat vectors, because Icarus has no array parameters; chain 0 is last.
    with open(header, "w") as stream:
        stream.write(f"localparam logic [{32 * CHAINS - 1}:0] LENGTHS = {{{', '.join(f'32d{length}' for length in reversed(lengths))}}};\n".replace("32d", "32'd"))
        stream.write(f"localparam int LONGEST = {max(lengths)};\n")
        stream.write(f"localparam logic [{CHAINS - 1}:0] INVERT = {CHAINS}'b{''.join(str(bit) for bit in reversed(inversions))};\n")
    print(f"{len(seen)} scan cells on {CHAINS} chains")


if __name__ == "__main__":
    main()
