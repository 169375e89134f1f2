#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_sim.py     scan shift simulation through every chain
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import gate_models as gm
from gate_models import CheckError

CHAINS = 8
CHAIN_CLOCKS = ["reg_clk"] + ["clk"] * (CHAINS - 1)
BALANCE = 0.05
PORTS = ["clk", "rst_n", "reg_clk", "reg_rst_n", "up_valid", "up_ready", "up_data", "up_sof",
         "dn0_valid", "dn0_ready", "dn0_data", "dn0_sof", "dn1_valid", "dn1_ready", "dn1_data", "dn1_sof",
         "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "fuse_req", "fuse_addr",
         "fuse_ack", "fuse_rdata", "test_mode", "scan_en", "scan_in", "scan_out", "bist_en", "bist_done",
         "bist_fail"]


# ----------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------

def trace_chains(netlist, cells):
    passes = gm.pass_cells(cells)
    flops = {name for name, cell in netlist.cells.items()
             if cells.get(cell["type"], {}).get("state") == "ff"}
    scan_flops = {name for name in flops if "SCD" in cells[netlist.cells[name]["type"]]["pins"]}
    scan_out = {netlist.port_bit("scan_out", index): index for index in range(CHAINS)}

    # Scan inputs and scan_out ports reached from a net through buffers and inverters
    def successors(starts):
        found = []
        stack = list(starts)
        seen = set()
        while stack:
            bit, parity = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if bit in scan_out:
                found.append(("port", scan_out[bit], parity))
            for cell, pin in netlist.loads.get(bit, []):
                kind = netlist.cells[cell]["type"]
                if cell in scan_flops and pin == "SCD":
                    found.append(("flop", cell, parity))
                elif kind in passes and pin == passes[kind][0]:
                    stack.append((netlist.pin_bit(cell, passes[kind][1]), parity ^ passes[kind][2]))
        return found

    chains = []
    placed = {}
    for index in range(CHAINS):
        starts = [(netlist.port_bit("scan_in", index), 0)]
        chain = []
        while True:
            found = successors(starts)
            where = f"chain {index} after {chain[-1] if chain else 'scan_in'}"
            if len(found) != 1:
                raise CheckError(f"{where}: {len(found)} scan successors {found[:4]}")
            kind, name, parity = found[0]
            if kind == "port":
                if name != index:
                    raise CheckError(f"{where}: reaches scan_out[{name}]")
                break
            if name in placed:
                raise CheckError(f"{where}: {name} is already on chain {placed[name]}")
            placed[name] = index
            chain.append(name)
            starts = []
            for pin, invert in (("Q", 0), ("Q_N", 1)):
                if pin in netlist.cells[name]["connections"]:
                    starts.append((netlist.pin_bit(name, pin), parity ^ invert))
        chains.append({"flops": chain, "invert": parity})

    missing = sorted(flops - set(placed))
    if missing:
        raise CheckError(f"{len(missing)} flops are on no chain, for example {missing[:3]}")
    return chains


def clock_ports(netlist, cells, chains):
    """The clock port behind every flop, through buffers, inverters and clock gates."""
    passes = gm.pass_cells(cells)
    port_bits = {}
    for name, port in netlist.ports.items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_bits[bit] = re.sub(r"\[\d+\]$", "", name)

    def source(bit):
        for _ in range(100):
            if bit in port_bits:
                return port_bits[bit]
            drivers = netlist.drivers.get(bit, [])
            if len(drivers) != 1:
                return f"({len(drivers)} drivers)"
            cell, pin = drivers[0]
            kind = netlist.cells[cell]["type"]
            if kind in passes:
                bit = netlist.pin_bit(cell, passes[kind][0])
            elif "GCLK" in cells.get(kind, {}).get("pins", {}):
                bit = netlist.pin_bit(cell, "CLK")
            else:
                return f"({kind} {cell})"
        return "(no port)"

    return [sorted({source(netlist.pin_bit(flop, "CLK")) for flop in chain["flops"]}) for chain in chains]


def flow_report(path):
    """Chain lengths from the flow's chain report."""
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"unparsed line in {path}: {line}")
        lengths[int(fields[0])] = int(fields[2])
    return lengths


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def write_includes(work, netlist, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    names = gm.macros(netlist)
    lines = ["// Generated by scripts/scan_shift_sim.py from the netlist",
             f"localparam int CHAIN_COUNT = {CHAINS};",
             f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};",
             f"localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{{{inverts}}};",
             f"localparam int MACRO_COUNT = {len(names)};",
             "logic [MACRO_COUNT-1:0] macro_men;",
             "logic [MACRO_COUNT-1:0] macro_bist_men;"]
    for index, name in enumerate(names):
        path = "dut." + gm.verilog_name(name)
        lines.append(f"assign macro_men[{index}] = {path}.A_MEN;")
        lines.append(f"assign macro_bist_men[{index}] = {path}.A_BIST_MEN;")
    (work / "scan_chains.svh").write_text("\n".join(lines) + "\n")
    (work / "dut_ports.svh").write_text(gm.port_connections(netlist, PORTS))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="scan-stitched netlist (.v) or database (.odb)")
    parser.add_argument("--report", help="the flow's chain report, whose lengths must agree")
    parser.add_argument("--work", default="build/dft/scan")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = gm.ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    verilog = gm.netlist_file(args.netlist, work)
    netlist = gm.Netlist(gm.netlist_json(verilog, work))
    cells = gm.liberty_cells()

    # Chains
    chains = trace_chains(netlist, cells)
    clocks = clock_ports(netlist, cells, chains)
    lengths = [len(chain["flops"]) for chain in chains]
    errors = []
    print(f"{'chain':<6} {'clock':<10} {'flops':>6} {'invert':>6}  last flop")
    for index, chain in enumerate(chains):
        print(f"{index:<6} {','.join(clocks[index]):<10} {lengths[index]:>6} {chain['invert']:>6}  "
              f"{chain['flops'][-1] if chain['flops'] else '-'}")
        if clocks[index] != [CHAIN_CLOCKS[index]]:
            errors.append(f"chain {index} is clocked by {clocks[index]}, not {CHAIN_CLOCKS[index]}")
        if not chain["flops"]:
            errors.append(f"chain {index} is empty")
    core = lengths[1:]
    spread = (max(core) - min(core)) / max(core)
    print(f"core chains {min(core)} to {max(core)} flops, spread {spread:.1%}")
    if spread > BALANCE:
        errors.append(f"core chains differ by {spread:.1%}, more than {BALANCE:.0%}")
    if args.report:
        reported = gm.ROOT / args.report
        gm.require(reported)
        expected = flow_report(reported)
        if expected != dict(enumerate(lengths)):
            errors.append(f"chain lengths {lengths} disagree with {args.report}: {expected}")
    if errors:
        raise CheckError("\n".join(errors))

    # Shift
    names = write_includes(work, netlist, chains)
    if not names:
        raise CheckError("no macro found in the netlist")
    sources = [gm.ROOT / "tests" / "scan_shift_tb.sv", verilog, *gm.liberty_cell_models(work), *gm.SRAM_MODELS]
    binary = gm.verilator("scan_shift_tb", sources, work, defines=["FUNCTIONAL"], includes=[work])
    passed, result = gm.run_bench(binary, [f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
                                           f"+seed={args.seed}"], work / "scan_shift.log")
    if not passed:
        raise CheckError(f"scan shift simulation failed: {result}, see {work / 'scan_shift.log'}")
    for line in result:
        if line.startswith("chain") or line.startswith("shift") or line.startswith("capture"):
            print(line)
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {sum(lengths)} flops, {len(names)} macros idle")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}", file=sys.stderr)
        sys.exit(1)
