#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from netlist import SCAN_FLOP, Netlist, NetlistError

# shift timing of the testbench in sixteenths of the period, from the rising edge of clk:
# scan inputs change at 14, outputs are sampled at 15, after every staggered edge
RISING = 0
FALLING = 8
PRESENT = 14
SAMPLE = 15


def read_group_map(path):
    rows = [line for line in open(path) if not line.startswith("#")]
    groups = []
    for row in csv.DictReader(rows):
        groups.append({
            "group": int(row["group"]),
            "chains": [int(chain) for chain in row["chains"].split()],
            "scan_in": row["scan inputs"].split(),
            "scan_out": row["scan outputs"].split(),
            "flops": int(row["flops"]),
        })
    return groups


def reaches(netlist, net, pad, depth=6):
    """whether a net reaches an output pad through at most depth gates besides buffers"""
    frontier = {net}
    seen = set()
    for _ in range(depth + 1):
        following = set()
        for current in frontier - seen:
            seen.add(current)
            for name, pin, _inverted in netlist.buffered(current):
                if name == pad and pin == "c2p":
                    return True
                cell_type, connections = netlist.cells[name]
                if SCAN_FLOP.match(cell_type) or cell_type.startswith(("RM_", "sg13g2_IOPad")):
                    continue
                following.update(connections[output] for output in netlist.outputs[cell_type]
                                 if isinstance(connections.get(output), str))
        frontier = following
    return False


def trace(netlist, chain, scan_in, scan_out):
    flops = []
    inverted = 0
    net = netlist.pad_net(scan_in)
    on_chain = set()

    # the scan input may pass an AND gate with test_mode that keeps AFE data out of the chain
    test_mode = netlist.pad_cell("test_mode")
    for name, pin, inv in netlist.buffered(net):
        cell_type, connections = netlist.cells[name]
        others = [netlist.source(connections.get(other)) for other in ("A", "B") if other != pin]
        if re.match(r"sg13g2_and2_\d$", cell_type) and others == [(test_mode, "p2c", 0)]:
            net = connections["X"]
            inverted = inv
    while True:
        loads = netlist.buffered(net)
        steps = [(name, inv) for name, pin, inv in loads
                 if pin == "SCD" and SCAN_FLOP.match(netlist.cell_type(name))]
        if len(steps) > 1:
            names = ", ".join(name for name, _ in steps[:4])
            raise NetlistError(f"chain {chain}: {net} branches to {len(steps)} scan inputs ({names})")
        if not steps:
            break
        name, inv = steps[0]
        if name in on_chain:
            raise NetlistError(f"chain {chain}: loop at {name}")
        on_chain.add(name)
        inverted ^= inv
        flops.append(name)
        net = netlist.pin(name, "Q")
    if not flops:
        raise NetlistError(f"chain {chain}: no scan flop behind {scan_in}")
    if not reaches(netlist, net, netlist.pad_cell(scan_out)):
        raise NetlistError(f"chain {chain}: the last flop {flops[-1]} does not reach {scan_out}")
    return flops, inverted


def shift_cycles(edges):
    """clock periods from presenting a bit at a scan input to seeing it at the scan output"""
    time = PRESENT
    for edge in edges:
        offset = FALLING if edge else RISING
        time = ((time - offset) // 16 + 1) * 16 + offset
    return (time - SAMPLE) // 16 + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--group-map", required=True)
    parser.add_argument("--out", required=True, help="folder for chains.csv, chains.svh and macros.svh")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        groups = read_group_map(args.group_map)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: chains: {error}")
        return 2

    failures = []
    chains = []
    try:
        for group in groups:
            if len(group["chains"]) != len(group["scan_in"]) or len(group["chains"]) != len(group["scan_out"]):
                raise NetlistError(f"group map row {group['group']} lists chains and pins of different counts")
            for chain, scan_in, scan_out in zip(group["chains"], group["scan_in"], group["scan_out"]):
                flops, inverted = trace(netlist, chain, scan_in, scan_out)
                edges = [netlist.clock_edge(flop) for flop in flops]
                chains.append({
                    "chain": chain, "group": group["group"], "scan_in": scan_in, "scan_out": scan_out,
                    "flops": len(flops), "falling": sum(edges), "cycles": shift_cycles(edges),
                    "inverted": inverted, "first": flops[0], "last": flops[-1], "members": flops,
                    "first_falling": int(edges[0]),
                })
            traced = sum(entry["flops"] for entry in chains if entry["group"] == group["group"])
            if traced != group["flops"]:
                failures.append(f"group {group['group']}: {traced} flops on its chains in the netlist, "
                                f"{group['flops']} in the group map")
    except NetlistError as error:
        print(f"FAIL: chains: {error}")
        return 2

    chains.sort(key=lambda entry: entry["chain"])
    if [entry["chain"] for entry in chains] != list(range(8)):
        failures.append(f"group map names chains {[entry['chain'] for entry in chains]}, expected 0 to 7")
    scan_flops = {name for name, (cell_type, _) in netlist.cells.items() if SCAN_FLOP.match(cell_type)}
    on_chains = set()
    for entry in chains:
        on_chains.update(entry["members"])
    if scan_flops - on_chains:
        missing = sorted(scan_flops - on_chains)
        failures.append(f"{len(missing)} scan flops on no chain, for example {missing[0]}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.csv"), "w") as table:
        table.write(f"# generated by scripts/gatesim/scan_chains.py from {args.netlist}\n")
        table.write("chain,group,scan input,scan output,flops,falling-edge flops,shift cycles,inverted,first flop,last flop\n")
        for entry in chains:
            table.write(f"{entry['chain']},{entry['group']},{entry['scan_in']},{entry['scan_out']},{entry['flops']},"
                        f"{entry['falling']},{entry['cycles']},{entry['inverted']},{entry['first']},{entry['last']}\n")

    with open(os.path.join(args.out, "chains.svh"), "w") as include:
        include.write(f"// generated by scripts/gatesim/scan_chains.py from {args.netlist}\n")
        for field in ("flops", "cycles", "inverted", "group", "first_falling"):
            include.write(f"function integer chain_{field}(input integer chain);\n  case (chain)\n")
            for entry in chains:
                include.write(f"    {entry['chain']}: chain_{field} = {entry[field]};\n")
            include.write(f"    default: chain_{field} = -1;\n  endcase\nendfunction\n\n")
        include.write("wire [7:0] chain_clocks = {\n")
        include.write(",\n".join(f"  dut.\\{entry['first']} .CLK" for entry in reversed(chains)))
        include.write("\n};\n")

    enables = []
    for name, (cell_type, connections) in sorted(netlist.cells.items()):
        if cell_type.startswith("RM_"):
            for pin in sorted(connections):
                if re.search(r"(^|_)(MEN|BIST_EN)$", pin):
                    enables.append((name, pin))
    with open(os.path.join(args.out, "macros.svh"), "w") as include:
        include.write(f"// generated by scripts/gatesim/scan_chains.py from {args.netlist}\n")
        include.write(f"localparam integer MACRO_ENABLES = {len(enables)};\n")
        include.write(f"localparam integer MACROS = {len({name for name, _ in enables})};\n")
        include.write("wire [MACRO_ENABLES-1:0] macro_enables = {\n")
        include.write(",\n".join(f"  dut.\\{name} .{pin}" for name, pin in reversed(enables)))
        include.write("\n};\n\ntask name_enable(input integer index);\n  case (index)\n")
        for index, (name, pin) in enumerate(enables):
            include.write(f"    {index}: $write(\"{name}.{pin}\");\n")
        include.write("  endcase\nendtask\n")

    for entry in chains:
        print(f"chain {entry['chain']}: group {entry['group']}, {entry['scan_in']} to {entry['scan_out']}, "
              f"{entry['flops']} flops ({entry['falling']} on the falling edge), {entry['cycles']} shift cycles"
              f"{', inverted' if entry['inverted'] else ''}")
    print(f"chains: {len(on_chains)} of {len(scan_flops)} scan flops on 8 chains, "
          f"{len(enables)} macro enable pins on {len({name for name, _ in enables})} macros")
    for failure in failures:
        print(f"FAIL: chains: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
