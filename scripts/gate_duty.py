#!/usr/bin/env python3
# ==========================================================================
# gate_duty.py  Clock gates and ungated registers with their duties
# ==========================================================================

import argparse
import re
import sys
import textwrap

# Bounds of specification section 2.4: a group of at least LEAST bits is
# gated when its enable is high in at most MOST_DUTY of the cycles.
BOUNDS = ((4, 0.65), (6, 0.75))

GATE_CELL = "sg13g2_slgcp_1"
MACROS = ("RM_IHPSG13_1P_",)
CORE_CLOCK = "core_clk"
TEST_MODE = "test_mode"
BENCH_DUT = "polcalock_tb.dut"

# Ungated registers of core_clk that stay on the free clock for a reason
# other than their size or duty, each pattern matched against the register
# path. The first match gives the reason.
EXEMPTIONS = (
    (r"u_core\.gen_bank\[\d+\]\.u_bank\.(address|write_data|bank_data)$", "macro address, data or capture"),
    (r"u_core\.u_peak_detector\.u_trace_ram\.(address|write_data|trace_data)$", "macro address, data or capture"),
    (r"u_core\.u_cell_manager\.u_state_ram\.read_data$", "macro address, data or capture"),
    (r"u_core\.gen_collar\[\d+\]\.u_collar\.(addr_q|gen_collar_capture\.capture_q)$",
     "macro address, data or capture"),
    (r"u_core\.gen_lane\[\d+\]\.u_lane\.running_(re|im)$", "lane accumulator"),
    (r"u_core\.u_window_rotator\.", "rotator stage"),
    (r"u_core\.u_decimator\.u_stage_a\.(sample_[iq]|coefficient|product_[iq])$", "stage A product pipeline"),
    (r"u_core\.u_decimator\.u_stage_a\.(tap|read_index|sum_[iq])$", "stage A tap or sum"),
    (r"u_core\.u_cell_manager\.list_valid$", "one load condition per bit"),
)

# Ungated registers of core_clk within the bound that no exemption names.
# Release 1.2 keeps them on the free clock, so they stay in the table as
# misses, and any other register found so fails the check.
LISTED_MISSES = (
    "u_core.u_cell_manager.tracked_cells",
    "u_core.u_decimator.u_stage_b.coefficient",
    "u_core.u_decimator.u_stage_b.product_i",
    "u_core.u_decimator.u_stage_b.product_q",
    "u_core.u_decimator.u_stage_b.sample_i",
    "u_core.u_decimator.u_stage_b.sample_q",
    "u_core.u_decimator.u_stage_c.coefficient",
    "u_core.u_decimator.u_stage_c.product_i",
    "u_core.u_decimator.u_stage_c.product_q",
    "u_core.u_decimator.u_stage_c.sample_i",
    "u_core.u_decimator.u_stage_c.sample_q",
    "u_core.u_history_reader.address",
    "u_core.u_mbist_controller.op_addr_q",
    "u_core.u_peak_detector.mag_value",
    "u_core.u_peak_detector.total_im",
    "u_core.u_peak_detector.total_re",
    "u_core.u_reference_sequencer.control",
    "u_core.u_register_file.irq_status_q",
    "u_core.u_sample_fifo.fifo_word",
    "u_core.u_sample_fifo.read_binary",
    "u_core.u_sample_fifo.read_gray",
    "u_core.u_sample_fifo.write_gray_core",
    "u_core.u_tracker.sum_im",
    "u_core.u_tracker.sum_re",
)

# Order of the reasons in the totals
REASONS = (
    "rx_clk domain", "rx_clk domain, falling edge", "spi_sclk domain", "synchronizer",
    "reset synchronizer", "macro address, data or capture", "lane accumulator", "rotator stage",
    "stage A product pipeline", "stage A tap or sum", "one load condition per bit",
    "below the smallest group", "duty above the bound", "listed miss",
)


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_run(path):
    """GATE_DUTY and REGISTER_DUTY lines of the run: per gate the enabled
    cycles, cycles and unknown cycles, per register the cycles with a new
    value, cycles and unknown cycles."""
    text = read_text(path)
    duties = {}
    registers = {}
    for line in text.split("\n"):
        if line.startswith("GATE_DUTY"):
            match = re.match(r"GATE_DUTY (\S+)\.u_gate_duty (\d+) (\d+) (\d+)$", line)
            if not match:
                raise InputError(f"unparsed line: {line}")
            path_name = re.sub(r"^[^.]+\.dut\.", "", match.group(1))
            duties[path_name] = tuple(int(match.group(n)) for n in (2, 3, 4))
        elif line.startswith("REGISTER_DUTY"):
            match = re.match(r"REGISTER_DUTY (\S+) (\d+) (\d+) (\d+)$", line)
            if not match:
                raise InputError(f"unparsed line: {line}")
            registers[match.group(1)] = tuple(int(match.group(n)) for n in (2, 3, 4))
    run = re.search(r"^test (\S+), case \S+, seed (\d+)$", text, re.M)
    if not run:
        raise InputError(f"no test and seed line in {path}")
    if not duties:
        raise InputError(f"no GATE_DUTY line in {path}")
    if not registers:
        raise InputError(f"no REGISTER_DUTY line in {path}")
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL|CHECK FAILED", text, re.M):
        raise InputError(f"the run in {path} did not pass")
    return f"test {run.group(1)}, seed {run.group(2)}", duties, registers


class Netlist:
    """Flip-flops, clock gates and macros of a flat netlist, with the
    clock of each traced back to a gate or a clock pad."""

    OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "p2c")

    def __init__(self, path):
        text = read_text(path)
        instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M)
        self.path = path
        self.drivers = {}
        self.gates = {}
        self.flops = []
        self.macros = []
        for master, name, body in instances:
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
            pins = {pin: net.strip() for pin, net in pins.items()}
            name = name.lstrip("\\")
            for pin in self.OUTPUTS:
                if pin in pins:
                    self.drivers[pins[pin]] = (master, name, pins)
            if master == GATE_CELL:
                if not name.endswith(".u_cell"):
                    raise InputError(f"clock gate {name} is not a clock_gate wrapper's cell")
                self.gates[pins.get("GCLK")] = name[:-len(".u_cell")]
            elif "CLK" in pins and master.startswith("sg13g2_"):
                self.flops.append((name, pins["CLK"]))
            elif "A_CLK" in pins and master.startswith(MACROS):
                self.macros.append((name, pins["A_CLK"]))
        if not self.gates:
            raise InputError(f"no {GATE_CELL} in {path}")
        if not self.flops:
            raise InputError(f"no flip-flop in {path}")

    def clock(self, net):
        """(gate, None, falling) for a gated clock, else (None, port, falling)."""
        falling = False
        for _ in range(100):
            if net in self.gates:
                return self.gates[net], None, falling
            if net not in self.drivers:
                raise InputError(f"clock net {net} has no driver")
            master, name, pins = self.drivers[net]
            if master.startswith("sg13g2_IOPadIn"):
                return None, pins["pad"], falling
            if re.match(r"sg13g2_(buf|clkbuf)_", master):
                net = pins["A"]
            elif re.match(r"sg13g2_(inv|clkinv)_", master):
                net = pins["A"]
                falling = not falling
            elif master.startswith("sg13g2_mux2_") and name.endswith("_clock_mux.u_cell"):
                # Input A0 is the functional clock, A1 the test clock.
                _, select, _ = self.clock(pins["S"])
                if select != TEST_MODE:
                    raise InputError(f"clock mux {name} is not selected by {TEST_MODE}")
                net = pins["A0"]
            else:
                raise InputError(f"clock net {net} is driven by {master} {name}, not a clock cell")
        raise InputError(f"clock net {net}: no pad or gate within 100 cells")


def register_of(flop):
    """RTL register path and bit reference of a flip-flop's name."""
    bit = re.sub(r"\$_\w+_$", "", flop)
    return re.sub(r"(\[\d+\])+$", "", bit), bit


def ungated_registers(netlist):
    """Per ungated register: its clock port, edge and bit references."""
    registers = {}
    for flop, net in netlist.flops:
        gate, port, falling = netlist.clock(net)
        if gate:
            continue
        register, bit = register_of(flop)
        entry = registers.setdefault(register, (port, falling, []))
        if entry[:2] != (port, falling):
            raise InputError(f"register {register} has flip-flops on two clocks")
        entry[2].append(bit)
    return registers


def write_probes(path, netlist):
    """A bench module with one register_duty monitor on every ungated
    register, bound into the bench."""
    lines = [
        "// " + "=" * 74,
        f"// {path.rsplit('/', 1)[-1]}  Duty probes of the ungated registers",
        "// " + "=" * 74,
        "",
        f"// Written by scripts/gate_duty.py from {netlist.path}. Do not edit.",
        "",
        "module register_duty_probes;",
        "",
    ]
    registers = ungated_registers(netlist)
    for number, (register, (port, falling, bits)) in enumerate(sorted(registers.items())):
        clock = f"{'~' if falling else ''}{BENCH_DUT}.{port}"
        references = ",\n".join(f"      {BENCH_DUT}.{bit}" for bit in bits)
        lines += [
            f"  register_duty #(.WIDTH({len(bits)}), .NAME(\"{register}\")) u_probe_{number} (",
            f"    .clk   ({clock}),",
            "    .value ({",
            references,
            "    })",
            "  );",
            "",
        ]
    lines += [
        "endmodule",
        "",
        "bind polcalock_tb register_duty_probes u_register_duty_probes ();",
        "",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return len(registers)


def read_enables(paths):
    """Enable expression of each clock_gate instance, by module, and the
    module of each instance name, from the RTL."""
    enables = {}
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", read_text(path))
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            for name, ports in re.findall(r"\bclock_gate\s+(\w+)\s*\((.*?)\);", body, re.S):
                match = re.search(r"\.enable\s*\((.*?)\)\s*,", ports, re.S)
                if not match:
                    raise InputError(f"{module}.{name} has no enable connection")
                enables.setdefault(module, {})[name] = " ".join(match.group(1).split())
            for master, name in re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", body, re.S | re.M):
                modules.setdefault(name, set()).add(master)
    return enables, modules


def enable_of(gate, enables, modules):
    """The RTL enable of a gate path, found through its parent instance."""
    parts = [re.sub(r"\[.*\]$", "", part) for part in re.split(r"\.(?![^\[]*\])", gate)]
    name = parts[-1]
    # Generate scopes between the gate and its module's instance are skipped.
    parent = next((part for part in reversed(parts[:-1]) if part in modules), None)
    candidates = [module for module in modules.get(parent, ()) if name in enables.get(module, {})]
    if len(candidates) != 1:
        raise InputError(f"no single RTL module holds {gate}")
    return enables[candidates[0]][name]


def bound(bits):
    """The highest duty allowed for a group of this many bits, or None."""
    allowed = None
    for least, most in BOUNDS:
        if bits >= least:
            allowed = most
    return allowed


def ungated_reason(register, port, falling, flops, duty, misses):
    """Why a register stays on the free clock, or None."""
    if port != CORE_CLOCK:
        return f"{port} domain" + (", falling edge" if falling else "")
    if re.search(r"\.u_\w*reset_sync\.stage[12]_q$", register):
        return "reset synchronizer"
    if re.search(r"\.u_\w*sync\.stage[12]_q$", register):
        return "synchronizer"
    for pattern, reason in EXEMPTIONS:
        if re.match(pattern, register):
            return reason
    allowed = bound(flops)
    if allowed is None:
        return "below the smallest group"
    if duty > allowed:
        return "duty above the bound"
    if register in misses:
        return "listed miss"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--probes", help="write the bench's probes of the ungated registers and stop")
    parser.add_argument("--run", help="log of the workload run with the duty monitors")
    parser.add_argument("--rtl", nargs="+", help="RTL files, for the enables")
    parser.add_argument("--table", help="reStructuredText tables to write")
    parser.add_argument("--revision", help="release that the tables list, for their text")
    parser.add_argument("--generator", help="make target that writes the tables, for their banner")
    parser.add_argument("--unlist", action="append", default=[], metavar="REGISTER",
                        help="a listed miss taken off the list, for the planted fault")
    arguments = parser.parse_args()
    if not arguments.probes and not (arguments.run and arguments.rtl):
        parser.error("--run and --rtl are needed unless --probes is given")
    if arguments.table and not (arguments.revision and arguments.generator):
        parser.error("--table needs --revision and --generator")

    if arguments.probes:
        try:
            count = write_probes(arguments.probes, Netlist(arguments.netlist))
        except InputError as error:
            print(f"FAIL inputs: {error}")
            return 1
        print(f"{count} ungated registers probed in {arguments.probes}")
        return 0

    try:
        run, duties, register_duties = read_run(arguments.run)
        netlist = Netlist(arguments.netlist)
        clocks = {flop: netlist.clock(net) for flop, net in netlist.flops}
        enables, modules = read_enables(arguments.rtl)
        groups = {}
        for flop, (gate, _, _) in clocks.items():
            if gate:
                groups.setdefault(gate, [0, 0])[0] += 1
        for macro, net in netlist.macros:
            gate, _, _ = netlist.clock(net)
            if gate:
                groups.setdefault(gate, [0, 0])[1] += 1
        for gate in netlist.gates.values():
            groups.setdefault(gate, [0, 0])
        enable = {gate: enable_of(gate, enables, modules) for gate in groups}
    except InputError as error:
        print(f"FAIL inputs: {error}")
        print("GATE DUTY FAIL")
        return 1

    failures = 0

    # Gates
    rows = []
    for gate in sorted(set(duties) | set(groups)):
        if gate not in duties or gate not in groups:
            where = "the netlist" if gate not in groups else "the run"
            print(f"FAIL {gate}: missing from {where}")
            failures += 1
            continue
        enabled, cycles, unknown = duties[gate]
        flops, macros = groups[gate]
        duty = enabled / cycles if cycles else 1.0
        allowed = None if macros else bound(flops)
        verdict = "PASS"
        reason = ""
        if cycles == 0 or unknown:
            verdict, reason = "FAIL", f"enable unknown in {unknown} of {cycles} cycles"
        elif flops == 0 and macros == 0:
            verdict, reason = "FAIL", "clocks nothing"
        elif macros == 0 and allowed is None:
            verdict, reason = "FAIL", f"{flops} flip-flops, below the smallest group"
        elif allowed is not None and duty > allowed:
            verdict, reason = "FAIL", f"duty {duty:.3f} above {allowed:.2f}"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict} {gate}: {flops} flip-flops, {macros} macros, duty {duty:.4f}"
              + (f", {reason}" if reason else ""))
        rows.append((gate, enable[gate], flops, macros, duty))

    # Ungated registers
    ungated = {}
    for flop, (gate, port, falling) in clocks.items():
        if not gate:
            register, _ = register_of(flop)
            ungated.setdefault(register, [port, falling, []])[2].append(flop)
    register_rows = []
    misses = set(LISTED_MISSES) - set(arguments.unlist)
    for register in sorted(set(ungated) | set(register_duties)):
        if register not in ungated:
            print(f"FAIL {register}: in the run but holds no ungated flip-flop of the netlist")
            failures += 1
            continue
        port, falling, flops = ungated[register]
        if register not in register_duties:
            for flop in flops:
                print(f"FAIL {flop}: in no row, register {register} missing from the run")
            failures += 1
            continue
        changed, cycles, unknown = register_duties[register]
        if cycles == 0 or unknown == cycles:
            print(f"FAIL {register}: unknown in {unknown} of {cycles} cycles")
            failures += 1
            continue
        duty = changed / cycles
        reason = ungated_reason(register, port, falling, len(flops), duty, misses)
        verdict = {None: "FAIL", "listed miss": "MISS"}.get(reason, "PASS")
        if reason is None:
            failures += 1
        print(f"{verdict} {register}: {len(flops)} flip-flops on {port}, duty {duty:.4f}, "
              f"{reason or 'within the bound and named by no exemption'}")
        register_rows.append((register, port, falling, len(flops), duty, reason))

    # Every flip-flop in exactly one row
    written = {row[0] for row in rows} | {row[0] for row in register_rows}
    missing = [flop for flop, (gate, _, _) in clocks.items()
               if (gate or register_of(flop)[0]) not in written]
    for flop in missing[:20]:
        print(f"FAIL {flop}: in no row")
    if missing:
        print(f"FAIL rows: {len(missing)} of {len(clocks)} flip-flops in no row")
        failures += 1
    gated = sum(row[2] for row in rows)
    ungated_flops = sum(row[3] for row in register_rows)
    if gated + ungated_flops + len(missing) != len(clocks):
        print(f"FAIL rows: {gated + ungated_flops} flip-flops in the rows, {len(clocks)} in the netlist")
        failures += 1

    if arguments.table:
        cycles = max(duty[1] for duty in duties.values())
        write_table(arguments.table, rows, register_rows, len(clocks), run, cycles, arguments)
    misses = sum(1 for row in register_rows if row[5] == "listed miss")
    print(f"{len(rows)} gates, {gated} gated flip-flops, {len(register_rows)} ungated registers "
          f"of {ungated_flops} flip-flops, {misses} listed misses, {failures} failed")
    print("GATE DUTY FAIL" if failures else "GATE DUTY PASS")
    return 1 if failures else 0


def table(header, body, right):
    """A reStructuredText simple table, the columns in right aligned right."""
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if column in right else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule, *(line(cells) for cells in body), rule]


def write_table(path, rows, register_rows, netlist_flops, run, cycles, arguments):
    revision = arguments.revision
    register_gates = sum(1 for row in rows if not row[3])
    gated = sum(row[2] for row in rows)
    ungated = sum(row[3] for row in register_rows)
    misses = [row for row in register_rows if row[5] == "listed miss"]

    note = (f"Generated by scripts/gate_duty.py ({arguments.generator}) for {revision}, "
            f"from its RTL, its synthesized netlist and its workload run ({run}) with "
            f"tests/activity/gate_duty.sv and the probes that the script writes from the "
            f"netlist. Do not edit.")
    opening = (f"The synthesized netlist of {revision} holds {netlist_flops:,} flip-flops "
               f"and {len(rows)} clock gates. Of these gates, {register_gates} clock "
               f"{gated:,} flip-flops and the other {len(rows) - register_gates} the SRAMs, "
               f"while {ungated:,} flip-flops in {len(register_rows)} registers stay on a "
               f"free clock. Every flip-flop is in exactly one row of the gates' table or "
               f"the registers' table below. The following table gives the totals, the "
               f"ungated registers by the reason that keeps them on the free clock.")
    gate_text = (f"The duties come from the workload run ({run}), counted from the release "
                 f"of ``rst_n`` over {cycles:,} ``core_clk`` cycles. The following table "
                 f"lists each gate with its enable as the RTL writes it, the flip-flops it "
                 f"clocks (or the macro, for the SRAM gates) and the share of ``core_clk`` "
                 f"cycles in which its enable was high.")
    register_text = (f"A register on a free clock has no enable, so its duty is the share of "
                     f"the edges of its own clock at which it took a new value, the least duty "
                     f"that a gate of it could have. A register without reset counts as "
                     f"unchanged while it is unknown. Each row is one register of the RTL, "
                     f"every bit of one variable in one instance, so registers that load under "
                     f"one condition in several variables are not joined, and a row below the "
                     f"smallest group may belong to a larger group. The bound is that of "
                     f"section 2.4 for the row's size. The following table lists every "
                     f"ungated register with its clock, size, duty, bound and reason.")
    miss_text = (f"The {len(misses)} registers of the reason \"listed miss\" hold "
                 f"{sum(row[3] for row in misses):,} flip-flops. Each is within the bound "
                 f"and named by no exemption, so the rules of section 2.4 would gate it, "
                 f"but {revision} keeps it on the free clock. The check fails on any other "
                 f"such register.")

    totals = [["Clock gates of registers", f"{register_gates:,}", f"{gated:,}"],
              ["Clock gates of SRAMs", f"{len(rows) - register_gates:,}", "0"]]
    for reason in REASONS + (None,):
        members = [row for row in register_rows if row[5] == reason]
        if members:
            totals.append([f"Ungated, {reason or 'none'}", f"{len(members):,}",
                           f"{sum(row[3] for row in members):,}"])
    totals.append(["Total", f"{len(rows) + len(register_rows):,}", f"{gated + ungated:,}"])

    gate_body = [[f"``{gate}``", f"``{enable}``", f"{flops:,}" if not macros else "macro", f"{duty:.3f}"]
                 for gate, enable, flops, macros, duty in rows]
    register_body = []
    for register, port, _, flops, duty, reason in register_rows:
        allowed = bound(flops)
        register_body.append([f"``{register}``", f"``{port}``", f"{flops:,}", f"{duty:.3f}",
                              f"{allowed:.2f}" if allowed is not None else "--", reason or "none"])

    note_lines = textwrap.wrap(note, 71)
    lines = [
        ".. " + "=" * 74,
        ".. clock_gates.rst  Clock gates, enables and duties",
        ".. " + "=" * 74,
        "",
        ".. " + note_lines[0],
        *("   " + line for line in note_lines[1:]),
        "",
        *textwrap.wrap(opening, 74),
        "",
        *table(["Group", "Rows", "Flip-flops"], totals, {1, 2}),
        "",
        *textwrap.wrap(gate_text, 74),
        "",
        *table(["Gate", "Enable", "Flip-flops", "Duty"], gate_body, {2, 3}),
        "",
        *textwrap.wrap(register_text, 74),
        "",
        *table(["Register", "Clock", "Flip-flops", "Duty", "Bound", "Reason"], register_body, {2, 3, 4}),
        "",
        *textwrap.wrap(miss_text, 74),
        "",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
