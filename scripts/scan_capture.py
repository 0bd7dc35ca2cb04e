#!/usr/bin/env python3
# ==========================================================================
# scan_capture.py  Reference netlist and tables of the capture bench
# ==========================================================================

import argparse
import os
import re
import sys

CHAINS = 4
GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELLS = ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2")
SCAN_FLOP_CELLS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
REFERENCE_FLOP = "reference_flop"
REFERENCE_TOP = "polcalock_reference"
TOP = "polcalock_chip"
MACROS = ("RM_IHPSG13_1P_",)
MACRO_MODEL = "i_SRAM_1P_behavioral_bm_bist"

# Scopes of the two netlists in the bench
DUT = "dut"
REFERENCE = "reference"


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def instances(text):
    """Master, name and pins of every cell of a flat netlist."""
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        cells.append((master, name.lstrip("\\"), {pin: net.strip() for pin, net in pins.items()}))
    return cells


def read_chains(path):
    """Flip-flop names of each chain, from scan in to scan out."""
    chains = {}
    chain = None
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"chain (\d+) \S+ \S+ (\d+) (\d+)$", line)
        flop = re.match(r"\s+flop (\S+) \S+ (rising|falling)$", line)
        if header:
            chain = int(header[1])
            chains[chain] = (int(header[2]), [])
        elif flop and chain is not None:
            chains[chain][1].append(re.sub(r"\\(.)", r"\1", flop[1]))
        elif not re.match(r"\s+lockup \S+ \S+$", line) or chain is None:
            raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if sorted(chains) != list(range(CHAINS)):
        raise InputError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, (length, names) in chains.items():
        if len(names) != length:
            raise InputError(f"{path}: chain {chain} lists {len(names)} flops, its header {length}")
    return [chains[chain][1] for chain in range(CHAINS)]


def reference_netlist(text, path):
    """The synthesized netlist with its top renamed and every flip-flop
    made a reference_flop, and its flops, clock gates and macros."""
    cells = instances(text)
    flops = [name for master, name, _ in cells if master in FLOP_CELLS]
    others = sorted({master for master, _, _ in cells
                     if re.match(r"sg13g2_(s?df|dl|sdl|lgcp)", master) and master not in FLOP_CELLS})
    if others:
        raise InputError(f"{path}: sequential cells that the reference cannot load: {' '.join(others)}")

    gates = {}
    loads = {}
    for master, name, pins in cells:
        if master == GATE_CELL:
            gates[name] = pins.get("GCLK")
        elif master in FLOP_CELLS:
            loads.setdefault(pins.get("CLK"), [0, 0])[0] += 1
        elif master.startswith(MACROS):
            loads.setdefault(pins.get("A_CLK"), [0, 0])[1] += 1
    groups = {gate: tuple(loads.get(net, (0, 0))) for gate, net in gates.items()}
    macros = {}
    for master, name, _ in cells:
        if master.startswith(MACROS):
            size = re.match(r"RM_IHPSG13_1P_(\d+)x\d+_", master)
            if not size:
                raise InputError(f"{path}: no word count in the macro name {master}")
            macros[name] = int(size[1])

    text, renamed = re.subn(rf"^module {TOP}\s*\(", f"module {REFERENCE_TOP}(", text, flags=re.M)
    if renamed != 1:
        raise InputError(f"{path}: {renamed} modules {TOP}, expected one")
    text, renamed = re.subn(rf"^(\s*)({'|'.join(FLOP_CELLS)})(\s+\\)", rf"\1{REFERENCE_FLOP}\3", text, flags=re.M)
    if renamed != len(flops):
        raise InputError(f"{path}: {renamed} flip-flops renamed of {len(flops)}")
    return text, flops, groups, macros


def netlist_cells(text, path):
    cells = instances(text)
    flops = {name for master, name, _ in cells if master in SCAN_FLOP_CELLS}
    gates = {name for master, name, _ in cells if master == GATE_CELL}
    plain = sorted({master for master, _, _ in cells if re.match(r"sg13g2_df", master)})
    if plain:
        raise InputError(f"{path}: flip-flops without scan: {' '.join(plain)}")
    return flops, gates


def escaped(name):
    return f"\\{name} "


def sv_strings(names):
    return ",\n".join(f'    "{name}"' for name in names)


def sv_numbers(values):
    return ", ".join(str(value) for value in values)


def bench_tables(chains, gates, groups, macros):
    flops = [name for chain in chains for name in chain]
    starts = [sum(len(chain) for chain in chains[:index]) for index in range(CHAINS)]
    rule = "// " + "=" * 74
    lines = [rule, "// scan_capture.svh  Chains and clock gates, written by scripts/scan_capture.py", rule, ""]

    lines += [
        "// Flip-flops by chain, each chain from scan in to scan out",
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int FLOPS  = {len(flops)};",
        f"localparam int GATES  = {len(gates)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{sv_numbers(len(chain) for chain in chains)}}};",
        f"localparam int CHAIN_START  [CHAINS] = '{{{sv_numbers(starts)}}};",
        "",
        "localparam string FLOP_NAME [FLOPS] = '{",
        sv_strings(flops),
        "};",
        "",
        "// Clock gates by name, with the flip-flops and macros of each",
        "localparam string GATE_NAME [GATES] = '{",
        sv_strings(gate[:-len(".u_cell")] if gate.endswith(".u_cell") else gate for gate in gates),
        "};",
        f"localparam int GATE_FLOPS  [GATES] = '{{{sv_numbers(groups[gate][0] for gate in gates)}}};",
        f"localparam int GATE_MACROS [GATES] = '{{{sv_numbers(groups[gate][1] for gate in gates)}}};",
        "",
    ]

    lines.append("task automatic load_reference(const ref logic state [FLOPS]);")
    lines += [f"  {REFERENCE}.{escaped(name)}.state = state[{index}];" for index, name in enumerate(flops)]
    lines += ["endtask", ""]

    lines.append("task automatic read_reference(ref logic state [FLOPS]);")
    lines += [f"  state[{index}] = {REFERENCE}.{escaped(name)}.state;" for index, name in enumerate(flops)]
    lines += ["endtask", ""]

    lines.append("task automatic read_netlist(ref logic state [FLOPS]);")
    lines += [f"  state[{index}] = {DUT}.{escaped(name)}.Q;" for index, name in enumerate(flops)]
    lines += ["endtask", ""]

    # The layout's macros hold what the shift cycles wrote, which the
    # reference cannot know, so its macros start every capture unknown.
    lines.append("task automatic clear_reference_macros();")
    for name, words in sorted(macros.items()):
        model = f"{REFERENCE}.{escaped(name)}.{MACRO_MODEL}"
        lines += [f"  for (int word = 0; word < {words}; word++)", f"    {model}.memory[word] = 'x;",
                  f"  {model}.dr_r = 'x;"]
    lines += ["endtask", ""]

    lines += ["function automatic logic reference_enable(input int gate);", "  case (gate)"]
    lines += [f"    {index}: return {REFERENCE}.{escaped(gate)}.GATE;" for index, gate in enumerate(gates)]
    lines += ["    default: return 1'bx;", "  endcase", "endfunction", ""]

    lines += ["function automatic logic netlist_test_enable(input int gate);", "  case (gate)"]
    lines += [f"    {index}: return {DUT}.{escaped(gate)}.SCE;" for index, gate in enumerate(gates)]
    lines += ["    default: return 1'bx;", "  endcase", "endfunction", ""]

    # The kit model's delayed_GATE is the pin inside the cell. A force on
    # the port itself would hold the whole enable net, other loads included.
    lines += ["task automatic force_enable(input int gate, input logic value);", "  case (gate)"]
    for index, gate in enumerate(gates):
        pin = f"{DUT}.{escaped(gate)}.delayed_GATE"
        lines.append(f"    {index}: if (value) force {pin} = 1'b1; else force {pin} = 1'b0;")
    lines += ["  endcase", "endtask", ""]

    lines += ["task automatic release_enable(input int gate);", "  case (gate)"]
    lines += [f"    {index}: release {DUT}.{escaped(gate)}.delayed_GATE;" for index, gate in enumerate(gates)]
    lines += ["  endcase", "endtask"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the layout")
    parser.add_argument("--reference", required=True, help="synthesized netlist before scan insertion")
    parser.add_argument("--netlist", required=True, help="layout netlist under test")
    parser.add_argument("-o", "--output", required=True, help="folder of reference.v and scan_capture.svh")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        text, flops, groups, macros = reference_netlist(read_text(args.reference), args.reference)
        scan_flops, netlist_gates = netlist_cells(read_text(args.netlist), args.netlist)
    except InputError as error:
        sys.exit(f"FAIL {error}")

    chained = [name for chain in chains for name in chain]
    problems = []
    if len(set(chained)) != len(chained):
        problems.append("a flip-flop is listed twice in the chains")
    for label, names, other, where in (("chained", chained, flops, "the reference"),
                                       ("reference", flops, chained, "the chains"),
                                       ("chained", chained, scan_flops, "the netlist's scan flip-flops"),
                                       ("netlist", scan_flops, chained, "the chains")):
        missing = sorted(set(names) - set(other))
        if missing:
            problems.append(f"{len(missing)} {label} flip-flops are not among {where}, first {missing[0]}")
    gates = sorted(groups)
    if set(gates) != netlist_gates:
        problems.append(f"clock gates differ: {len(gates)} in the reference, {len(netlist_gates)} in the netlist")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)

    os.makedirs(args.output, exist_ok=True)
    header = ("// Written by scripts/scan_capture.py from the synthesized netlist: the top is\n"
              f"// {REFERENCE_TOP} and every flip-flop a {REFERENCE_FLOP}.\n")
    with open(os.path.join(args.output, "reference.v"), "w") as out:
        out.write(header + text)
    with open(os.path.join(args.output, "scan_capture.svh"), "w") as out:
        out.write(bench_tables(chains, gates, groups, macros))
    print(f"scan capture tables: {len(chained)} flip-flops in {CHAINS} chains "
          f"({' '.join(str(len(chain)) for chain in chains)}), {len(gates)} clock gates, {len(macros)} macros")


if __name__ == "__main__":
    main()
