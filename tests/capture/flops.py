# ----------------------------------------------------------------------------
# flops.py : capture bench tables from the chains and netlists
# ----------------------------------------------------------------------------
import os
import re
import sys

# Arguments: output file, level, then the level's chains file, scan
# description and netlist, then for each hardened block its name, chains
# file and netlist.
output_file, level, chains_file, scan_file, netlist_file = sys.argv[1:6]
block_args = sys.argv[6:]
if len(block_args) % 3:
    print("flops.py: a block needs a name, a chains file and a netlist", file=sys.stderr)
    sys.exit(1)

FLOP_PINS = ("CLK", "RESET_B", "SCE", "SCD", "D", "Q")
FLOP_CELL = re.compile(r"^sg13g2_sdfrbpq?_\d+$")

# SRAM model: inner instance, array, depth and output registers
MEMORIES = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": ("i_SRAM_2P_behavioral_bm_bist", "mem_arr", 256, ("dr_a_r", "dr_b_r")),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": ("i_SRAM_1P_behavioral_bm_bist", "memory", 256, ("dr_r",)),
}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def fail(message):
    print("flops.py: " + message, file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def instances(netlist):
    found = {}
    try:
        with open(netlist) as handle:
            for text in handle:
                match = INSTANCE.match(text)
                if match and not text.lstrip().startswith(("module", "input", "output", "wire", "assign")):
                    found[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    if not found:
        fail(f"{netlist} holds no instance")
    return found


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for text in handle:
            text = text.rstrip("\n")
            head = re.match(r"^chain (\d+) length (\d+) inverted ([01])$", text)
            link = re.match(r"^\s+(\d+) (\S+)$", text)
            if head:
                current = int(head.group(1))
                chains[current] = {"length": int(head.group(2)), "inverted": int(head.group(3)), "links": []}
            elif link and current is not None:
                if int(link.group(1)) != len(chains[current]["links"]):
                    fail(f"{path}: chain {current} lists position {link.group(1)} out of order")
                chains[current]["links"].append(link.group(2).replace("\\", ""))
            elif not re.match(r"^\s*(#.*)?$", text):
                fail(f"{path}: unread line: {text}")
    if not chains:
        fail(f"{path} describes no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} does not number its chains from 0")
    return chains


def read_clocks(path, count):
    clocks = {}
    row = re.compile(r"^(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\S+)\s+(\S+)\s+(\d+)\s")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for text in handle:
            match = row.match(text)
            if not match:
                continue
            if match.group(3) != "rise":
                fail(f"{path}: chain {match.group(1)} shifts on the {match.group(3)} edge")
            clocks[int(match.group(1))] = (match.group(2), int(match.group(4)))
    if sorted(clocks) != list(range(count)):
        fail(f"{path} gives the clocks of {len(clocks)} chains, the chains file describes {count}")
    return clocks


blocks = {}
for name, block_chains, block_netlist in zip(block_args[0::3], block_args[1::3], block_args[2::3]):
    blocks[name] = {"chains": read_chains(block_chains), "cells": instances(block_netlist)}

top_cells = instances(netlist_file)
chains = read_chains(chains_file)
clocks = read_clocks(scan_file, len(chains))
domains = sorted({clock for clock, length in clocks.values()}, key=lambda clock: (clock != "clk_core", clock))
if domains[0] != "clk_core" or not set(domains) <= {"clk_core", "clk_link"}:
    fail(f"{scan_file}: chains on {', '.join(domains)}, the bench drives clk_core and clk_link")


def cell_of(path):
    if "/" in path:
        instance, inner = path.split("/", 1)
        block = top_cells.get(instance)
        if block not in blocks:
            fail(f"{instance} is no hardened block instance of {level}")
        return blocks[block]["cells"].get(inner)
    return top_cells.get(path)


flops = []
lengths = []
for index in range(len(chains)):
    chain = chains[index]
    names = []
    for link in chain["links"]:
        inner = re.match(r"^(\w+)/chain(\d+)$", link)
        if inner and top_cells.get(inner.group(1)) in blocks:
            block = blocks[top_cells[inner.group(1)]]
            number = int(inner.group(2))
            if number not in block["chains"]:
                fail(f"chain {index}: {link} is no chain of {top_cells[inner.group(1)]}")
            names += [inner.group(1) + "/" + name for name in block["chains"][number]["links"]]
        else:
            names.append(link)
    if len(names) != chain["length"] or clocks[index][1] != chain["length"]:
        fail(f"chain {index}: {len(names)} flops listed, length {chain['length']}, "
             f"{clocks[index][1]} in {scan_file}")
    for position, name in enumerate(names):
        cell = cell_of(name)
        if cell is None:
            fail(f"chain {index}: {name} is not in the netlist")
        if not FLOP_CELL.match(cell):
            fail(f"chain {index}: {name} is a {cell}, not a scan flop with {', '.join(FLOP_PINS)}")
        flops.append((name, index, position))
    lengths.append(len(names))

# Every scan flop of every netlist must lie on a chain.
listed = {name for name, index, position in flops}
expected = {name for name, cell in top_cells.items() if FLOP_CELL.match(cell)}
for instance, block in top_cells.items():
    if block in blocks:
        expected |= {instance + "/" + name for name, cell in blocks[block]["cells"].items() if FLOP_CELL.match(cell)}
if expected != listed:
    missing = sorted(expected - listed)
    fail(f"{len(missing)} scan flops are on no chain, first {missing[:3]}")
if len(listed) != len(flops):
    fail("a flop is listed twice")

memories = []
for name, cell in sorted(top_cells.items()):
    if cell.startswith("RM_IHPSG13"):
        memories.append((name, cell))
    elif cell in blocks:
        memories += [(name + "/" + inner, kind) for inner, kind in sorted(blocks[cell]["cells"].items())
                     if kind.startswith("RM_IHPSG13")]
for name, cell in memories:
    if cell not in MEMORIES:
        fail(f"{name} is a {cell}, whose model the bench cannot fill")


# ----------------------------------------------------------------------------
# Bench text
# ----------------------------------------------------------------------------
def reference(path):
    return "dut." + ".".join("\\" + part + " " for part in path.split("/"))


lines = [
    f"// generated by tests/capture/flops.py from {chains_file}, {scan_file} and {netlist_file}",
    f"localparam int LISTED_CHAINS = {len(chains)};",
    f"localparam int FLOPS         = {len(flops)};",
    f"localparam int MEMORIES      = {len(memories)};",
    f"localparam int SCAN_DOMAINS  = {len(domains)};",
    f"localparam int LONGEST       = {max(lengths)};",
    "",
    "logic [5:0] pins [FLOPS];",
    "string      flop_name [FLOPS];",
    "int         flop_chain [FLOPS];",
    "int         flop_position [FLOPS];",
    "int         chain_first [CHAINS];",
    "int         chain_length [CHAINS];",
    "int         chain_domain [CHAINS];",
    "bit         chain_inverted [CHAINS];",
    "string      domain_name [SCAN_DOMAINS];",
    "",
    "task automatic describe();",
]
for index, domain in enumerate(domains):
    lines.append(f'  domain_name[{index}] = "{domain}";')
first = 0
for index, length in enumerate(lengths):
    lines.append(f"  chain_first[{index}] = {first}; chain_length[{index}] = {length}; "
                 f"chain_domain[{index}] = {domains.index(clocks[index][0])}; "
                 f"chain_inverted[{index}] = {chains[index]['inverted']};")
    first += length
for number, (name, index, position) in enumerate(flops):
    lines.append(f'  flop_name[{number}] = "{name}"; flop_chain[{number}] = {index}; '
                 f'flop_position[{number}] = {position};')
lines += ["endtask", "", "// CLK, RESET_B, SCE, SCD, D, Q", "task automatic sample_pins();"]
for number, (name, index, position) in enumerate(flops):
    cell = reference(name)
    lines.append(f"  pins[{number}] = {{" + ", ".join(f"{cell}.{pin}" for pin in FLOP_PINS) + "};")
lines += ["endtask", "", "task automatic fill_memories();"]
for name, cell in memories:
    inner, array, depth, outputs = MEMORIES[cell]
    scope = reference(name) + "." + inner
    lines.append(f"  for (int address = 0; address < {depth}; address++) {scope}.{array}[address] = $random(seed);")
    for register in outputs:
        lines.append(f"  {scope}.{register} = $random(seed);")
lines += ["endtask", ""]

with open(output_file + ".partial", "w") as handle:
    handle.write("\n".join(lines))
os.replace(output_file + ".partial", output_file)
print(f"CAPTURE {level}: {len(flops)} flops on {len(chains)} chains, longest {max(lengths)}, "
      f"{len(memories)} SRAMs, clocks {' '.join(domains)}")
