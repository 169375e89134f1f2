# Ochre-HRC: HDCP 2.3 repeater cipher block

`hrc_cipher` is the HDCP 2.3 repeater cipher of an automotive display
serializer, in IHP SG13G2 at 140 MHz. It decrypts the upstream stream and
re-encrypts every word for two downstream links, each stream under its own
session key in AES-128 counter mode. One engine of two pipelined round units
serves the three streams round-robin; round keys sit in four 64x64 SRAM macros
and keystream in three FIFOs of two 256x64 macros each. The block is one flat
level of about 46,000 cells (35,500 without buffers and ties) and ten macros,
with full scan, clock gating, memory BIST on every macro and a four-phase
register port on its own clock.

![Routed layout](runs/r07_routed.png)

The picture shows the routed layout of run r07: macro columns west and east,
the fuse-bank keep-out at the north-east corner, the engine in the middle.

**Status: not signed off.** Run r07 reaches a GDS that is clean in routing,
DRC and LVS, with hold met in every mode and corner. Setup misses by 1.32 ns
at the slow corner on 26 endpoints of round unit 0, whose flops the placer
pulls into key band A while their logic lies beyond the top key macro; the
detours of the same kind leave clock slew on 6 registers and slew and
capacitance misses.
Antennas are clean after a last antenna stage on the routed block. Every miss
is listed in `signoff/pending` and below.

## Targets and measured results

Each figure names the run and commit that produced it; runs are described in
`runs/runs.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Stream rate (workload, steady window) | >= 8.0 bits/cycle | 8.533 | sign-off bench, r07 run, 3fa684b |
| Latency, upstream word to both links | <= 5 cycles | 4 | sign-off bench, r07 run, 3fa684b |
| Bench runs | 11 of 11 pass | 11 of 11 (15 of 15 items) | sign-off bench, r07 run, 3fa684b |
| Line / branch coverage | >= 90% / 90% | 99.3% / 98.7% | sign-off coverage, r07 run, 3fa684b |
| Mutants caught (all / control) | >= 85% / 70% | 100% / 90.0% | sign-off mutants, r07 run, 3fa684b |
| Synthesized cells (ROUND_UNITS = 2) | nearest 31,000 among the units that meet 8.0 bits/cycle | 45,979 (1 unit: 35,399 in the r05 sweep, below the rate) | sign-off size, r07, 05378d3 |
| Utilization at floorplan | 46% | 46.0% | r07, b6dd7b2 |
| Outline | 1.6:1 | 2455.20 x 1534.68 um (1.600:1), frozen; die-area goal met | sign-off goals, r07, b6dd7b2 |
| Keep-out, north-east | about 15% | 15.0% | r07, b6dd7b2 |
| Setup, slow corner, after placement | within 5% of the period (-0.36 ns) | +0.061 ns (kit's extraction RC, ideal clocks) | r07, b6dd7b2 |
| Scan chains | 8, balanced within 5% | 8, 671 to 672 flops (0.1%), chain 0 of 88 `reg_clk` flops | r07, b6dd7b2 |
| Clock skew, registers of `clk`, slow corner | | 0.38 ns after the tree, 1.75 ns routed; mean insertion 2.39 ns slow, 1.50 typical, 0.99 fast | r07, b6dd7b2 |
| Clock-domain crossings | all listed | 10 of 10 items | sign-off crossings, r07 final, 7506c92 |
| Equivalence, final netlist to synthesized netlist | proved | 6 of 6 items | sign-off equiv, r07 final, 7506c92 |
| Final netlist to RTL | proved | 6 of 6 items | sign-off rtl, r07 netlist against the RTL of 3fa684b |
| Gate-level simulation | 11 runs on both netlists | 22 of 22 pass | sign-off gatesim, r07 final, 7506c92 |
| Setup, slow corner, routed | >= 0 | -1.32 ns, 26 endpoints in round unit 0 (fails) | sign-off slack, r07 final, 7506c92 |
| Setup, typical corner, routed | >= 0 | met | sign-off slack, r07 final, 7506c92 |
| Hold, all corners and modes | >= 0 | met (+0.056 ns worst) | sign-off slack, r07 final, 7506c92 |
| Clock-pin slew at typical | <= 150 ps | 231 ps on 6 data-path registers (fails) | sign-off clocks, r07 final, 7506c92 |
| Port skew | <= 0.5 ns | 0.47 ns | sign-off clocks, r07 final, 7506c92 |
| Slew and capacitance | within Liberty | 233 slew and 23 capacitance pins over at slow (fails) | sign-off electrical, r07 final, 7506c92 |
| Routing markers and shorts | 0 | 0 (detailed route converged in 5 passes, before any repair) | sign-off routing, r07 final, 7506c92 |
| Antenna | 0 nets | 0 (2 nets before the last antenna stage) | sign-off antenna, r07 final, 7506c92 |
| DRC | clean | clean (the macros are black boxes to the deck) | sign-off drc, r07 final, 7506c92 |
| LVS | clean | clean | sign-off lvs, r07 final, 7506c92 |
| Power at the bounding load (workload and each macro's BIST draw) | | 146.4 mW | sign-off power, r07 final, 7506c92 |
| Static IR drop at the bounding load (locked) | <= 1.6% | 1.22% (14.6 mV) | sign-off ir, r07 final, 7506c92 |
| Peak load (1.25 x BIST, estimate) | | 168.4 mW, 140.3 mA a rail | make ir-em, r07 final, 7506c92 |
| Static IR drop at peak | <= 2% (24 mV) | 15.68 mV VDD, 15.45 mV VSS (maps in `runs/r07_*.png`) | make ir-em, r07 final, 7506c92 |
| Current density at peak | < 70% of the LEF limit | 0.42 of it (TopVia2, per cut) | make ir-em, r07 final, 7506c92 |
| TM2.bR spacing | 0 | 0 | make tm2-spacing, r07 final GDS, 7506c92 |
| Scan shift through all chains | every bit | 8 chains, 4,786 flops pass, macros idle | make scan-sim, r07 final, 7506c92 |
| BIST on the final netlist | pass, fault found | pass, stuck cell found | make bist-sim, r07 final, 7506c92 |
| No unknown control output after reset | none | none, RTL and final netlist | make xcheck-sim, r07 final of 7506c92, RTL of 3fa684b |
| Floorplan and scan targets on the final database | all | all but engine clearance (95 of 460 engine cells within 100 um of the west column) | make check-floorplan, r07 final, 7506c92 |

The peak-load figures rest on the macros' Liberty energy for BIST and an
assumed activity for the workload, so they are estimates. The current
density is read per cut of each via array. Read as the whole array's current
against one cut's limit, TopVia1 and Via4 exceed the limit (up to 2.11
times, run r07), and the per-cut reading is the one the check judges.

## Open items

- Setup at the slow corner (-1.32 ns, run r07): the worst paths are in round
  unit 0. The placer takes the macros for no obstacle, so it pulls the
  unit's state and loop flops into key band A toward their key bits, and
  puts part of their logic in the row north of the top key macro; the nets
  between them run around the west column. The same effect keeps 95 of 460
  engine cells within 100 um of the west column. Two placement regions, a
  move-and-hold of the engine flops, an empty area behind the columns' outer
  macros and a denser placement failed (record of run r07).
- The register tree clusters flops of several west bands into one branch,
  whose wires run around the macros (1.75 ns of routed skew at the slow
  corner).
- 233 slew and 23 capacitance pins over at the slow corner after the routed
  repair, which takes the nets it adds for wire-load nets, so long nets
  around the west column and macro inputs along the bands stay over.
- Clock-pin slew of 231 ps on 6 transit-stage registers: one clone of their
  clock gate serves flops in the FIFO 1 and FIFO 2 bands, and its leaf net
  runs around the east column. The clones are grouped by count and
  position, not by band.
- The VSS supply taps sit on the inner TopMetal2 straps, so a chip wire on
  TopMetal2 from the die edge would cross the VDD strap to reach them
  (*Ochre-HRC cipher block: integration*, section 7).

The RTL was frozen at commit 9d5469e. Two changes followed, each with a
report as its reason and a proof of equivalence: the engine's issue history
is read from the delay stages (review row D4, rtl check), and both macro
wrappers share one BIST data module (review row D5).

## Known weaknesses

- Two mutants survive the bench (sign-off mutants in the r07 run on
  3fa684b, within the bars): the reset term of a FIFO capture-register
  clock-gate enable (it changes only what a capture register holds in test
  mode, which no port shows before the chains exist) and the key expander's
  busy flag (STATUS reads a separate loading flag that covers the same
  cycles, so no port shows it; the tool's proof did not decide it). The
  first could be seen only by a bench that looks inside the block, which
  the sign-off bench rules exclude. In earlier draws two more survived: a
  stuck bit of the BIST background select (write and compare patterns
  change alike, so only a faulty macro would show it; the code now sits in
  one module and the draw no longer picks it) and the reset of the fuse
  constant words (key loading is refused until all four words are
  captured, so the reset value never reaches a port).
- Not covered by the bench: a core reset during a BIST run, a failing
  macro seen through `bist_fail` (the BIST netlist simulation covers it),
  latency under backpressure, and three of the model's known answers whose
  data numbers need longer frames than a run allows.
- Scan can read keys loaded before test mode unless the chip's test
  controller asserts both resets on entry to test (specification, section
  6.3).
- The table S-box puts the block at about 46,000 cells, half again the
  planned 31,000 (specification, section 9).

## Use

Test command (what CI runs):

    make ci

It runs the reference-model tests, `signoff run signoff/hrc_cipher.toml --only
lock,design,bench,coverage,mutants`, and the flow through detailed placement
with the floorplan and scan check and `signoff run --early` on the placed
database. CI runs the sign-off step beside the flow.

Other targets: `make synth`, `make place` (to detailed placement), `make cts`,
`make grt`, `make drt`, `make eco` (repair on the routed block), `make gds`
(clock tree to GDS), `make dft-checks` (scan shift, BIST and four-state
simulations on a netlist), `make peak-load ir-em tm2-spacing` (grid checks),
`make signoff`, and `make handoff` (the views for chip integration, read back
by the tools that consume them; *Ochre-HRC cipher block: integration*,
section 10).

## Tools

Required: the `signoff` command (sign-off), Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, KLayout with its Python module, GNU make and
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | Python reference model and case generator |
| `tests/` | model tests, generated cases, own netlist testbenches |
| `constraints/` | SDC for the modes func, shift and bist |
| `flow/` | Yosys and OpenROAD stage scripts and settings |
| `scripts/` | own checks and report helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration datasheet |
| `runs/` | run table, run records, layout pictures |
