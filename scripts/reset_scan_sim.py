#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_scan_sim.py     flop states shifted out after the test-entry reset
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import gate_models as gm
import scan_shift_sim as scan
from gate_models import CheckError

SHIFT_BITS = 2048
SHOWN_BITS = 12

# Registers that have no reset, by instance name, with their size and clock
READ_DATA = {"name": "core read data", "pattern": r"(^|\.)xfer_rdata\[\d+\]", "flops": 32, "clock": "clk"}
HOLD_CONTROL = {"name": "front end address and direction", "pattern": r"^u_reg_port\.xfer_(we|addr\[\d+\])(\$|$)",
                "flops": 17, "clock": "reg_clk"}
HOLD_DATA = {"name": "front end write data", "pattern": r"^u_reg_port\.xfer_wdata\[\d+\](\$|$)", "flops": 32,
             "clock": "reg_clk"}
CASES = {"A": [READ_DATA, HOLD_CONTROL], "B": [READ_DATA, HOLD_CONTROL, HOLD_DATA]}
CASE_NAMES = {"A": "test-entry reset after traffic", "B": "test-entry reset inside a KEY0 write"}

# The core's copies of the register command; bits 0 and 1 of the data copy may
# be named after the stream requests that they drive.
COMMAND = r"^u_regfile\.(command_(we|addr|wdata)|g_stream\[\d+\]\.request_(enable|load))"
COMMAND_DATA = r"^u_regfile\.command_wdata\[(\d+)\]"


# ----------------------------------------------------------------------
# Flop cells from Liberty
# ----------------------------------------------------------------------

def flop_cells(types, path=gm.CELL_LIB):
    """Per flop cell: reset pin, its active level, state after reset and output parities."""
    groups = {}
    cell = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1) if match.group(1) in types else None
            if cell:
                groups[cell] = {}
            continue
        if cell is None:
            continue
        match = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
        if match:
            groups[cell]["state"] = match.groups()
        match = re.match(r"\s*(clear|preset)\s*:\s*\"([^\"]*)\"", line)
        if match:
            groups[cell][match.group(1)] = match.group(2).replace(" ", "")

    cells = gm.liberty_cells(path)
    result = {}
    for kind in types:
        group = groups.get(kind)
        if not group or "state" not in group:
            raise CheckError(f"no ff group for {kind} in {path}")
        if ("clear" in group) == ("preset" in group):
            raise CheckError(f"{kind} has neither or both of clear and preset")
        action = "clear" if "clear" in group else "preset"
        match = re.fullmatch(r"\(?(!?)(\w+)\)?", group[action])
        if not match:
            raise CheckError(f"unparsed {action} of {kind}: {group[action]}")
        state, state_bar = group["state"]
        outputs = {}
        for pin, function in cells[kind]["functions"].items():
            function = function.strip("()")
            if function == state:
                outputs[pin] = 0
            elif function in (state_bar, f"!{state}", f"{state}'"):
                outputs[pin] = 1
        if not outputs:
            raise CheckError(f"no output of {kind} follows its state")
        result[kind] = {"reset_pin": match.group(2), "active": 0 if match.group(1) else 1,
                        "reset_state": 0 if action == "clear" else 1, "outputs": outputs}
    return result


# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------

def chain_parities(netlist, cells, flops, chains):
    """Per flop, the parity from its state to its chain's scan_out."""
    passes = gm.pass_cells(cells)

    def parity_to(starts, target):
        found = set()
        stack = list(starts)
        seen = set()
        while stack:
            bit, parity = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if target == ("port", bit):
                found.add(parity)
            for cell, pin in netlist.loads.get(bit, []):
                kind = netlist.cells[cell]["type"]
                if target == ("flop", cell) and pin == "SCD":
                    found.add(parity)
                elif kind in passes and pin == passes[kind][0]:
                    stack.append((netlist.pin_bit(cell, passes[kind][1]), parity ^ passes[kind][2]))
        if len(found) != 1:
            raise CheckError(f"no single scan path to {target}: parities {sorted(found)}")
        return found.pop()

    def outputs(flop):
        kind = flops[netlist.cells[flop]["type"]]
        return [(netlist.pin_bit(flop, pin), parity) for pin, parity in kind["outputs"].items()
                if pin in netlist.cells[flop]["connections"]]

    result = {}
    for index, chain in enumerate(chains):
        names = chain["flops"]
        targets = [("flop", name) for name in names[1:]] + [("port", netlist.port_bit("scan_out", index))]
        entry = parity_to([(netlist.port_bit("scan_in", index), 0)], ("flop", names[0]))
        to_out = 0
        for name, target in reversed(list(zip(names, targets))):
            to_out ^= parity_to(outputs(name), target)
            result[name] = to_out
        if entry ^ result[names[0]] != chain["invert"]:
            raise CheckError(f"chain {index}: flop parities disagree with the chain inversion {chain['invert']}")
    return result


def reset_sources(netlist, cells, flops, names):
    """Per flop, the cell or port behind its reset pin and the inversions on the way."""
    passes = gm.pass_cells(cells)
    port_bits = {}
    for name, port in netlist.ports.items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_bits[bit] = re.sub(r"\[\d+\]$", "", name)

    def back(bit):
        parity = 0
        for _ in range(200):
            if isinstance(bit, str):
                return f"constant {bit}", parity, None
            if bit in port_bits:
                return f"port {port_bits[bit]}", parity, None
            drivers = netlist.drivers.get(bit, [])
            if len(drivers) != 1:
                return f"{len(drivers)} drivers", parity, None
            cell, _ = drivers[0]
            kind = netlist.cells[cell]["type"]
            if kind not in passes:
                return kind, parity, cell
            parity ^= passes[kind][2]
            bit = netlist.pin_bit(cell, passes[kind][0])
        return "no source", parity, None

    described = {}

    def describe(kind, cell):
        if cell is None:
            return kind
        if kind.startswith("sg13g2_tie"):
            return f"{kind} (tied {'high' if kind == 'sg13g2_tiehi' else 'low'})"
        if cell not in described:
            inputs = []
            for pin, bits in sorted(netlist.cells[cell]["connections"].items()):
                if netlist.cells[cell].get("port_directions", {}).get(pin) == "input" and len(bits) == 1:
                    source, parity, driver = back(bits[0])
                    if driver and netlist.cells[driver]["type"] in flops:
                        source = re.sub(r"\$.*", "", driver)
                    inputs.append(f"{pin} {'!' if parity else ''}{source.replace('port ', '')}")
            described[cell] = f"{kind} {cell} ({', '.join(inputs)})"
        return described[cell]

    result = {}
    for name in names:
        kind = flops[netlist.cells[name]["type"]]
        source, parity, cell = back(netlist.pin_bit(name, kind["reset_pin"]))
        result[name] = ("inverted " if parity else "") + describe(source, cell)
    return result


def register_of(name):
    """Register name and bit of a flop instance."""
    base = re.sub(r"\$.*$", "", name)
    match = re.fullmatch(r"(.*)\[(\d+)\]", base)
    return (match.group(1), int(match.group(2))) if match else (base, None)


def bit_ranges(bits):
    bits = sorted(bit for bit in bits if bit is not None)
    ranges = []
    for bit in bits:
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    text = [f"{low}" if low == high else f"{low}-{high}" for low, high in ranges]
    return ",".join(text[:SHOWN_BITS]) + (" ..." if len(text) > SHOWN_BITS else "")


def grouped(names, total):
    groups = {}
    for name in names:
        register, bit = register_of(name)
        groups.setdefault(register, []).append(bit)
    lines = []
    for register, bits in sorted(groups.items()):
        shown = f"[{bit_ranges(bits)}]" if bits != [None] else ""
        lines.append(f"    {register:<48} {len(bits):>4} of {total[register]:<4} {shown}")
    return lines


# ----------------------------------------------------------------------
# Testbench includes and results
# ----------------------------------------------------------------------

def write_includes(work, netlist, flops, chains, order):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    lines = ["// Generated by scripts/reset_scan_sim.py from the netlist",
             f"localparam int CHAIN_COUNT = {len(chains)};",
             f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};",
             f"localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{{{inverts}}};",
             f"localparam int FLOP_COUNT = {len(order)};",
             "logic [FLOP_COUNT-1:0] flop_state;",
             "logic [FLOP_COUNT-1:0] flop_reset_pin;",
             "logic [31:0] command_data;"]
    for index, name in enumerate(order):
        kind = flops[netlist.cells[name]["type"]]
        output = next(pin for pin, parity in kind["outputs"].items() if parity == 0)
        path = "dut." + gm.verilog_name(name)
        lines.append(f"assign flop_state[{index}] = {path}.{output};")
        lines.append(f"assign flop_reset_pin[{index}] = {path}.{kind['reset_pin']};")

    known = {}
    for index, name in enumerate(order):
        match = re.match(COMMAND_DATA, name)
        if match:
            known[int(match.group(1))] = index
    if len(known) < 16:
        raise CheckError(f"only {len(known)} bits of u_regfile.command_wdata found by name")
    mask = sum(1 << bit for bit in known)
    for bit in range(32):
        lines.append(f"assign command_data[{bit}] = " + (f"flop_state[{known[bit]}];" if bit in known else "1'b0;"))
    lines.append(f"localparam logic [31:0] COMMAND_KNOWN = 32'h{mask:08x};")
    (work / "reset_scan_probes.svh").write_text("\n".join(lines) + "\n")
    (work / "dut_ports.svh").write_text(gm.port_connections(netlist, scan.PORTS))
    return sorted(known)


def vector(lines, label, width):
    found = [line.split()[-1] for line in lines if line.startswith(label + " ")]
    if len(found) != 1:
        raise CheckError(f"expected one '{label}' line in the log, found {len(found)}")
    try:
        value = int(found[0], 16)
    except ValueError:
        raise CheckError(f"unparsed '{label}' line: {found[0][:40]}")
    if value >> width:
        raise CheckError(f"'{label}' is wider than {width} bits")
    return value


def exempt_flops(order, clocks_of, register):
    pattern = re.compile(register["pattern"])
    names = {name for name in order if pattern.search(name)}
    clocks = {clocks_of[name] for name in names}
    if len(names) != register["flops"] or clocks != {register["clock"]}:
        raise CheckError(f"{register['name']} register: {len(names)} flops on {sorted(clocks)} match "
                         f"{register['pattern']}, expected {register['flops']} on {register['clock']}")
    return names


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="scan-stitched netlist (.v) or database (.odb)")
    parser.add_argument("--report", required=True, help="the flow's chain report, whose chains must agree")
    parser.add_argument("--work", default="build/dft/reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="case to run (default: all)")
    args = parser.parse_args()

    work = gm.ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    report = gm.ROOT / args.report
    gm.require(report)
    verilog = gm.netlist_file(args.netlist, work)
    netlist = gm.Netlist(gm.netlist_json(verilog, work))
    cells = gm.liberty_cells()

    # Chains, clocks and the flow's report
    chains = scan.trace_chains(netlist, cells)
    clocks = scan.clock_ports(netlist, cells, chains)
    errors = []
    for index, chain in enumerate(chains):
        if clocks[index] != [scan.CHAIN_CLOCKS[index]]:
            errors.append(f"chain {index} is clocked by {clocks[index]}, not {scan.CHAIN_CLOCKS[index]}")
    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) > SHIFT_BITS:
        errors.append(f"longest chain {max(lengths)} exceeds the {SHIFT_BITS} bits that the testbench keeps")
    expected = scan.flow_report(report)
    if expected != dict(enumerate(lengths)):
        errors.append(f"chain lengths {lengths} disagree with {args.report}: {expected}")
    if errors:
        raise CheckError("\n".join(errors))
    order = [name for chain in chains for name in chain["flops"]]
    clocks_of = {name: clocks[index][0] for index, chain in enumerate(chains) for name in chain["flops"]}

    # Reset pins and states of the flop cells
    kinds = {netlist.cells[name]["type"] for name in order}
    flops = flop_cells(kinds)
    parities = chain_parities(netlist, cells, flops, chains)
    sources = reset_sources(netlist, cells, flops, order)
    print(f"{len(order)} flops on {len(chains)} chains {lengths}, cells {', '.join(sorted(kinds))}")
    for kind in sorted(kinds):
        cell = flops[kind]
        print(f"  {kind}: reset pin {cell['reset_pin']} active {cell['active']}, state {cell['reset_state']} "
              f"after reset")
    inverted = sum(parities.values())
    print(f"  {inverted} flops reach scan_out through an odd number of inversions")
    print("reset pin sources:")
    counts = {}
    for name in order:
        counts[sources[name]] = counts.get(sources[name], 0) + 1
    for source, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"  {count:>5}  {source}")

    # Simulation
    known = write_includes(work, netlist, flops, chains, order)
    exempt = {register["name"]: exempt_flops(order, clocks_of, register) for register in (READ_DATA, HOLD_CONTROL,
                                                                                          HOLD_DATA)}
    without_reset = set().union(*exempt.values())
    command = [name for name in order if re.match(COMMAND, name)]
    total = {}
    for name in order:
        register = register_of(name)[0]
        total[register] = total.get(register, 0) + 1
    print(f"core command copies: {len(command)} flops, write-data bits {known[0]} to {known[-1]} "
          f"({len(known)}) named")

    sources_files = [gm.ROOT / "tests" / "reset_scan_tb.sv", verilog, *gm.liberty_cell_models(work),
                     *gm.SRAM_MODELS]
    binary = gm.verilator("reset_scan_tb", sources_files, work, defines=["FUNCTIONAL"], includes=[work])

    failures = []
    for case in args.case or sorted(CASES):
        log = work / f"reset_scan_{case.lower()}.log"
        passed, result = gm.run_bench(binary, [f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
                                               f"+case={case}"], log)
        if not passed:
            raise CheckError(f"case {case} simulation failed: {result}, see {log}")
        reset_pins = vector(result, "reset pins", len(order))
        state = vector(result, "state", len(order))
        print(f"case {case}, {CASE_NAMES[case]}:")
        for line in result:
            if not re.match(r"(reset pins|state|chain \d) ", line) and line != "PASS":
                print(f"  {line}")

        # States from the shifted bits, and from the flops directly
        shifted = {}
        for index, chain in enumerate(chains):
            bits = vector(result, f"chain {index}", SHIFT_BITS)
            names = chain["flops"]
            for sample, name in enumerate(reversed(names)):
                shifted[name] = ((bits >> sample) & 1) ^ parities[name]
        probed = {name: (state >> index) & 1 for index, name in enumerate(order)}
        disagree = [name for name in order if shifted[name] != probed[name]]
        if disagree:
            raise CheckError(f"case {case}: {len(disagree)} shifted bits disagree with the flop states, "
                             f"for example {disagree[:3]}")

        # Every flop in reset but the registers without one, and every flop at its
        # reset state but those that the case lets keep data
        excused = set().union(*(exempt[register["name"]] for register in CASES[case]))
        unreset = []
        differ = []
        for index, name in enumerate(order):
            kind = flops[netlist.cells[name]["type"]]
            if name not in without_reset and (reset_pins >> index) & 1 != kind["active"]:
                unreset.append(name)
            if name not in excused and shifted[name] != kind["reset_state"]:
                differ.append(name)
        held = {}
        for name in without_reset:
            register, bit = register_of(name)
            held[register] = held.get(register, 0) | (shifted[name] << (bit or 0))
        print(f"  shifted out {len(order)} flops, {len(without_reset)} without reset, {len(excused)} may keep data "
              f"({', '.join(register['name'] for register in CASES[case])})")
        print("  registers without reset: " + ", ".join(f"{name} {value:x}" for name, value in sorted(held.items())))
        print(f"  not in reset during the test-entry reset (register without reset excepted): {len(unreset)} flops")
        for line in grouped(unreset, total):
            print(line)
        print(f"  differ from the reset state: {len(differ)} flops")
        for line in grouped(differ, total):
            print(line)
        command_differ = [name for name in differ if name in command]
        print(f"  core command copies differing: {len(command_differ)} of {len(command)}")
        listing = work / f"reset_scan_{case.lower()}_differ.txt"
        listing.write_text("".join(f"{name}\n" for name in differ))
        print(f"  instance names in {listing}")
        if unreset or differ:
            failures.append(f"case {case}: {len(differ)} flops differ from reset, {len(unreset)} not reset")

    if failures:
        raise CheckError("; ".join(failures))
    print(f"RESET SCAN PASS: cases {', '.join(args.case or sorted(CASES))}, {len(order)} flops at reset "
          f"but the exempt registers")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"RESET SCAN FAIL: {error}", file=sys.stderr)
        sys.exit(1)
