# Ochre-HRC: HDCP 2.3 repeater cipher block

`hrc_cipher` is the HDCP 2.3 repeater cipher of an automotive display
serializer, in IHP SG13G2 at 140 MHz. It decrypts the upstream stream and
re-encrypts every word for two downstream links, each stream under its own
session key in AES-128 counter mode. One engine of two pipelined round units
serves the three streams round-robin; round keys sit in four 64x64 SRAM macros
and keystream in three FIFOs of two 256x64 macros each. The block is one flat
level of about 46,000 cells (35,300 without buffers and ties) and ten macros,
with full scan, clock gating, memory BIST on every macro and a four-phase
register port on its own clock.

![Routed layout](runs/r10c_routed.png)

The picture shows the routed layout of run r10c, the release 1.0 run:
macro columns west and east, the fuse-bank keep-out at the north-east
corner, the engine in the middle.

**Status: not signed off.** Release 1.0 (tag `v1.0`, commit a94f87c)
carries the design and flow of commit 0d3123d, built by `make signoff`
from a clean checkout (run r10c). Its
GDS is clean in routing, DRC, LVS and antennas, hold is met in every mode
and corner, and 25 of the sign-off command's checks pass. Three classes
stay open, each smaller than in run r07: setup misses by 0.620 ns at the
slow corner on 4 endpoints, worst the BIST compare of a key-bank wrapper
(r07: 1.32 ns on 26 endpoints of the round units); one register's clock
pin reaches 152.3 ps of slew at typical against 150 (r07: 231 ps on 6);
and 13 slew and 1 capacitance pins are over at the slow corner (r07: 233
and 23). The floorplan check's engine clearance also stays open (95 of 465
engine flops within 100 um of the west column). Every miss is listed in
`signoff/pending` and below, with its cause.

Work toward release 1.1 is on `main` and not yet released: the BIST port
registers and staged compare of review row D6, supply taps that a chip
reaches from the die edge, setup closed at global route with a routed
stage that only sizes cells and repairs hold, and a clock tree with a
branch for each band. Run r11a, the first full build of it, removed the
release 1.0 misses of the BIST compare, the key-write data inputs and the
clock-pin slew, but brought five new ones, each traced to its cause and
fixed; the fix for the IR drop of the new taps is not yet measured. See
*Development after release 1.0* below and the run record r11.

## Targets and measured results

Each figure names the run and commit that produced it; runs are described in
`runs/runs.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Stream rate (workload, steady window) | >= 8.0 bits/cycle | 8.533 | sign-off bench, r10c, 0d3123d |
| Latency, upstream word to both links | <= 5 cycles | 4 | sign-off bench, r10c, 0d3123d |
| Bench runs | 11 of 11 pass | 11 of 11 (15 of 15 items) | sign-off bench, r10c, 0d3123d |
| Line / branch coverage | >= 90% / 90% | 99.3% / 98.7% | sign-off coverage, r10c, 0d3123d |
| Mutants caught (all / control) | >= 85% / 70% | 100% / 90.0% | sign-off mutants, r10c, 0d3123d |
| Synthesized cells (ROUND_UNITS = 2) | nearest 31,000 among the units that meet 8.0 bits/cycle | 45,806; 35,288 without buffers and ties (1 unit: 35,399 in the r05 sweep, below the rate) | sign-off size, r10c, 0d3123d |
| Utilization at floorplan | 46% | 46.0% | make check-floorplan, r10c, 0d3123d |
| Outline | 1.6:1 | 2455.20 x 1534.68 um (1.600:1), frozen; die-area goal met | sign-off goals, r10c, 0d3123d |
| Keep-out, north-east | about 15% | 15.0% | make check-floorplan, r10c, 0d3123d |
| Setup, slow corner, after placement | within 5% of the period (-0.36 ns) | +0.006 ns (fitted extraction RC, ideal clocks) | flow, r10c, 0d3123d |
| Scan chains | 8, balanced within 5% | 8, 671 to 672 flops (0.1%), chain 0 of 88 `reg_clk` flops | make check-floorplan, r10c, 0d3123d |
| Clock skew, registers of `clk`, slow corner | | 0.54 ns after the tree, 0.96 ns routed; mean insertion 2.41 ns slow, 1.50 typical, 0.99 fast | flow and sign-off clocks, r10c, 0d3123d |
| Clock-domain crossings | all listed | 10 of 10 items | sign-off crossings, r10c, 0d3123d |
| Equivalence, final netlist to synthesized netlist | proved | 6 of 6 items | sign-off equiv, r10c, 0d3123d |
| Final netlist to RTL | proved | 6 of 6 items | sign-off rtl, r10c, 0d3123d |
| Gate-level simulation | 11 runs on both netlists | 22 of 22 pass | sign-off gatesim, r10c, 0d3123d |
| Setup, slow corner, routed | >= 0 | -0.620 ns, 4 endpoints: BIST compare of a key-bank wrapper, a key-macro data input, two round-unit flops by 25 ps (fails) | sign-off slack, r10c, 0d3123d |
| Setup, typical and fast corners, routed | >= 0 | +1.271 ns, +1.972 ns | sign-off slack, r10c, 0d3123d |
| Hold, all corners and modes | >= 0 | met (+0.016 ns worst, fast corner) | sign-off slack, r10c, 0d3123d |
| Clock-pin slew at typical | <= 150 ps | 152.3 ps on 1 register (fails) | sign-off clocks, r10c, 0d3123d |
| Port skew | <= 0.5 ns | 0.42 ns | sign-off clocks, r10c, 0d3123d |
| Slew and capacitance | within Liberty | 13 slew and 1 capacitance pins over at slow (fails) | sign-off electrical, r10c, 0d3123d |
| Routing markers and shorts | 0 | 0 | sign-off routing, r10c, 0d3123d |
| Antenna | 0 nets | 0 | sign-off antenna, r10c, 0d3123d |
| DRC | clean | clean (the macros are black boxes to the deck) | sign-off drc, r10c, 0d3123d |
| LVS | clean | clean | sign-off lvs, r10c, 0d3123d |
| Power at the bounding load (workload and each macro's BIST draw) | | 146.4 mW | sign-off power, r10c, 0d3123d |
| Static IR drop at the bounding load (locked) | <= 1.6% | 1.21% (14.5 mV) | sign-off ir, r10c, 0d3123d |
| Peak load (1.25 x BIST, estimate) | | 169.4 mW, 141.2 mA a rail | make ir-em, r10c, 0d3123d |
| Static IR drop at peak | <= 2% (24 mV) | 15.69 mV VDD, 15.53 mV VSS (maps in `runs/r10c_*.png`) | make ir-em, r10c, 0d3123d |
| Current density at peak | < 70% of the LEF limit | 0.42 of it (TopVia2, per cut) | make ir-em, r10c, 0d3123d |
| TM2.bR spacing | 0 | 0 | make tm2-spacing, r10c, 0d3123d |
| Scan shift through all chains | every bit | 8 chains, 4,786 flops pass, macros idle | make scan-sim, r10c, 0d3123d |
| BIST on the final netlist | pass, fault found | pass, stuck cell found | make bist-sim, r10c, 0d3123d |
| No unknown control output after reset | none | none, RTL and final netlist | make xcheck-sim, r10c, 0d3123d |
| Floorplan and scan targets on the final database | all | all but engine clearance (95 of 465 engine flops within 100 um of the west column) | make check-floorplan, r10c, 0d3123d |
| Sign-off verdict | SIGNOFF PASS | not signed off: make signoff FAIL (record, since r07's figures were recorded; open: slack, clocks, electrical); the recording run on the same build OPEN; the release run (release bars) FAIL with slack, clocks and electrical failing | sign-off, r10c, 0d3123d and a94f87c |

Every row of run r10c comes from `make signoff` on a clean checkout of
commit 0d3123d, except the recording run (`signoff run --record`, the same
build) and the release run below.

The peak-load figures rest on the macros' Liberty energy for BIST and an
assumed activity for the workload, so they are estimates. The current
density is read per cut of each via array. Read as the whole array's current
against one cut's limit, TopVia1 and Via4 exceed the limit (up to 2.12
times, run r10c), and the per-cut reading is the one the check judges.

## Release 1.0

Release 1.0 is tagged `v1.0` at commit a94f87c, which holds the design,
flow and constraints of commit 0d3123d unchanged and adds the pending
rows and the record of run r10c. `make signoff` ran on a clean checkout
of 0d3123d (run r10c, flow about two hours, sign-off and own checks about
forty minutes); `signoff run signoff/hrc_cipher.toml --record` and then
`signoff run signoff/hrc_cipher.toml --release` ran on that build at
a94f87c, and `make handoff` wrote and read back every hand-off view
(*Ochre-HRC cipher block: integration*, section 10). The release verdict
is in `runs/r10_extracted_rc.rst`, section 5. The block is not signed off;
the release goes on from this best routed database with the misses below.

## Development after release 1.0

The figures of run r11a (commit 68bb4af, `make signoff` on a clean
checkout; run record r11, section 3) are listed below against release
1.0. Its verdict was SIGNOFF FAIL.

| Item | Release 1.0 (r10c) | r11a, 68bb4af |
|---|---|---|
| Setup, slow corner | -0.620 ns, 4 endpoints | -0.116 ns, 3 endpoints (`dn0_ready` to `up_ready`, two round-unit flops) |
| Clock-pin slew at typical | 152.3 ps on 1 register | met |
| Slew and capacitance at slow | 13 and 1 pins over | 0 and 3 over (hold buffers on long nets) |
| Routing, DRC, LVS | clean | shorts on Metal4 in key band A, and minimum-area markers from router patches that the last extraction dropped |
| rtl | pass | fail: synthesis merged the ten wrappers' BIST port registers |
| Static IR drop, VDD (locked limit 1.6%) | 1.21% | 1.69%: the VSS tap stubs cut the outer VDD strap beside each VDD tap |
| Routed skew, `clk`, slow | 0.96 ns | 0.69 ns (0.38 ns with band roots, run r11b) |
| Engine flops within 100 um of the west column | 95 of 465 | 64 of 462 |
| Bench, coverage, mutants, gatesim | pass | pass (16 of 16; 99.8% / 99.2%; 100% / 90%; 24 of 24) |

The fixes for the merged registers (commit 77ed19c), the dropped patches
(7e377f4), the key-band congestion (8012eee: run r11d had no overflow at
global route and no marker after detailed routing) and the hold buffers
(21ee2d0, moved into the repair rounds by 8d57ce7 after it cost setup)
are in; run r11e carries the first four and had not finished when this
was written. The VSS taps moved
again so that their gaps leave the VDD grid whole (647daae); no routed run
has measured the drop since. `signoff/pending` still describes release
1.0.

## Open items

Each stands in `signoff/pending` with its cause; the record of run r10
gives the figures of runs r10a to r10c.

- Setup at the slow corner (-0.620 ns, 4 endpoints, run r10c). The worst
  is the BIST compare of a key-bank wrapper: each `bist_pattern` line runs
  about 700 um from the controller to the west column on single-strength
  repeaters, and the 64-bit compare and OR reduction ends in one
  `bist_fail` flop beyond the band's mouth. On `main` each wrapper
  registers the BIST lines and a mismatch flag per 16 bits (review row
  D6), and the compare is off the list of misses in run r11a. The others are a
  key-write data input of a key macro behind a single-strength repeater on
  0.42 pF (-0.370 ns, also the worst slew miss) and two round-unit flops
  (-0.025 and -0.022 ns); in r07 the round units held all 26 failing
  endpoints.
- Clock-pin slew of 152.3 ps at typical on one register in key band A
  (limit 150): its register-tree branch also drives leaf buffers north of
  the top key macro. The tree's branches still mix flops of several west
  bands (0.96 ns of routed skew at the slow corner, 1.75 ns in r07).
- 13 slew and 1 capacitance pins over at the slow corner after the routed
  repair, on key-bank macro data inputs and one repeater of a BIST pattern
  line. The routed repair estimates the nets it adds as wire-load nets; its
  first round also cost setup (run record r10, section 3).
- Engine clearance: 95 of 465 engine flops within 100 um of the west
  column. The router's congestion map (`runs/r10c_congestion.png`) leaves
  the 100 um strip free of overflow but puts its three overflowing gcells
  in key band A, so the specification's figure is kept.
- Release 1.0's VSS supply taps sit on the inner TopMetal2 straps, so a
  chip wire on TopMetal2 from the die edge would cross the VDD strap to
  reach them. On `main` every tap is a stub to the die edge, and the
  floorplan check fails a tap that cannot be reached (it fails on r10c).
  The first placement of the VSS stubs cut the outer VDD strap beside each
  VDD tap and raised the VDD drop to 1.69% in run r11a, over the locked
  1.6%; the VSS taps now sit where the gaps leave every VDD TopVia2 array
  in place (commit 647daae), and the drop is not yet measured
  (*Ochre-HRC cipher block: integration*, section 7).
- On `main` the routed repair only sizes cells and repairs hold, keeps
  unchanged cells in place, and its incremental global route accepts
  congestion. In runs r11a and r11b it met neither GRT-0116 nor DRT-0352;
  release 1.0's flow could stop on either (run record r10, section 7).
- Release 1.0's incremental global routes wrote their congestion reports
  to a file with a garbled name, because the router keeps only the
  pointer to the name. On `main` the names live in session variables,
  and run r11a wrote its routed repair's report under its own name.

The RTL was frozen at commit 9d5469e. Three changes followed, each with a
report as its reason: the engine's issue history is read from the delay
stages (review row D4, rtl check), both macro wrappers share one BIST data
module (review row D5, equivalence proof), and, after release 1.0, each
wrapper registers its BIST lines and stages its compare (review row D6,
reviewed before it was built, covered by `test=bist_faults`).

## Known weaknesses

- Two mutants survive the bench (sign-off mutants in run r10c on
  0d3123d, within the bars): the reset term of a FIFO capture-register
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
- Not covered by the bench: latency under backpressure, and three of the
  model's known answers whose data numbers need longer frames than a run
  allows. On `main`, `test=bist_faults` covers a core reset during a BIST
  run and faulty macros seen through `bist_fail` and `BIST_STATUS`, on
  testbench macro models that wrap the kit's behavioural core.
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
`make signoff`, `make handoff` (the views for chip integration, read back
by the tools that consume them; *Ochre-HRC cipher block: integration*,
section 10), and `make congestion` (the global router's congestion map of
the routed block as a picture, with the figures of the strips beside the
macro columns and of the bands between their macros).

## Tools

Required: the `signoff` command (sign-off), Yosys with read_slang, OpenROAD
(with its GUI, run off-screen, for `make congestion`), Verilator 5, Icarus
Verilog, KLayout with its Python module, GNU make and Python 3, the IHP
SG13G2 kit in `$PDK_ROOT`, and OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`), whose ihp-sg13g2 platform holds the Liberty
views that sign-off reads and the flow therefore reads too.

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
