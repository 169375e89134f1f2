#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xcheck_sim.py     four-state check of the outputs after reset
# ----------------------------------------------------------------------

import argparse
import json
import shutil
import sys

import gate_models as gm
from gate_models import CheckError

PORTS = ["clk", "rst_n", "reg_clk", "reg_rst_n", "up_valid", "up_ready", "up_data", "up_sof",
         "dn0_valid", "dn0_ready", "dn0_data", "dn0_sof", "dn1_valid", "dn1_ready", "dn1_data", "dn1_sof",
         "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "fuse_req", "fuse_addr",
         "fuse_ack", "fuse_rdata", "test_mode", "scan_en", "scan_in", "scan_out", "bist_en", "bist_done",
         "bist_fail"]


def icarus(name, sources, work, defines=(), includes=()):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"tool {tool} not found")
    for source in sources:
        gm.require(source)
    image = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", image]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{path}" for path in includes]
    gm.run(command + list(sources), work / f"{name}_iverilog.log")
    passed, result = gm.run_bench("vvp", ["-n", image], work / f"{name}.log")
    if not passed:
        raise CheckError(f"{name}: {result}, see {work / (name + '.log')}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist (.v) or database (.odb) to check after the RTL")
    parser.add_argument("--work", default="build/dft/xcheck")
    parser.add_argument("--cells", choices=["kit", "liberty"], default="kit",
                        help="cell models for netlists: the kit's, or those built from Liberty")
    args = parser.parse_args()

    work = gm.ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    design_file = gm.ROOT / args.design
    gm.require(design_file)
    design = json.loads(design_file.read_text())
    if design.get("top") != "hrc_cipher" or not design.get("files"):
        raise CheckError(f"{args.design} names no hrc_cipher file list")
    rtl = [gm.ROOT / path for path in design["files"]]
    bench = gm.ROOT / "tests" / "xcheck_tb.sv"
    kit = [*gm.KIT_CELL_MODELS, *gm.SRAM_MODELS]

    results = [("RTL", icarus("rtl", [bench, *rtl, *kit], work, defines=["FUNCTIONAL"]))]
    # The kit models lose bits behind a clock tree in Icarus until Q has a delay,
    # so a netlist after clock tree synthesis can take the Liberty models instead.
    cells = gm.KIT_CELL_MODELS if args.cells == "kit" else gm.liberty_cell_models(work)
    for path in args.netlist:
        verilog = gm.netlist_file(path, work)
        netlist = gm.Netlist(gm.netlist_json(verilog, work))
        (work / "dut_ports.svh").write_text(gm.port_connections(netlist, PORTS))
        name = verilog.stem
        results.append((name, icarus(name, [bench, verilog, *cells, *gm.SRAM_MODELS], work, defines=["FUNCTIONAL", "NETLIST_PORTS"],
                                     includes=[work])))
    for name, lines in results:
        print(f"{name}:")
        for line in lines[:-1]:
            print(f"  {line}")
    print(f"XCHECK PASS: {', '.join(name for name, _ in results)}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"XCHECK FAIL: {error}", file=sys.stderr)
        sys.exit(1)
