# Ochre-HRC: HDCP 2.3 repeater cipher block

`hrc_cipher` is the HDCP 2.3 repeater cipher of an automotive display
serializer, in IHP SG13G2 at 140 MHz. It decrypts the upstream stream and
re-encrypts every word for two downstream links, each stream under its own
session key in AES-128 counter mode. One engine of two pipelined round units
serves the three streams round-robin; round keys sit in four 64x64 SRAM macros
and keystream in three FIFOs of two 256x64 macros each. The block is one flat
level of about 47,000 cells after synthesis (36,150 without buffers and ties,
48,124 placed) and ten macros, with full scan, clock gating, memory BIST on
every macro and a four-phase register port on its own clock.

![Routed layout, revision 1](runs/r14d_routed.png)

The picture shows the routed layout of run r14d, revision 1 (release
1.3): macro columns west and east, the fuse-bank keep-out at the
north-east corner, the engine in the middle. `runs/r14d_patch.png` marks
the 199 cells that revision 1 added, between the stream counters and the
register file.

**Status: signed off, release 1.3 (revision 1).** Revision 1 adds
each stream's next frame number (`NEXT_FRAME_LO`, `NEXT_FRAME_HI`) and a
`REVISION` register, as a functional ECO on release 1.2's routed
database (specification, section 11). Release 1.3 carries the design,
flow and constraints of commit a62f059 and the record of its build, run
r14d (commit 0d81c6c). `make signoff` on a clean checkout of a62f059
built the base and the ECO; `signoff run --record` and `signoff run
--release` on that build read SIGNOFF PASS for `hrc_cipher` and
`hrc_cipher_eco`, the release runs with the lock compared
(`runs/r14d_release_excerpt.txt`); and `make signoff` at the record's
commit, which reused the build's stages, read SIGNOFF PASS for both
(29 and 30 checks) with every own script passing and exit 0
(30 min). `make eco-handoff` wrote and read back every view of the
ECO database. The base flow still rebuilds release 1.2 exactly: run
r14d's base database is the same netlist, DEF and GDS as r13b's.

## Revision 1 targets and measured results

Run r14d is `make signoff` on a clean checkout of commit a62f059; it
builds the base, the ECO on the base's final database, and both
sign-offs (run record r14). The ECO's sign-off is configuration
`hrc_cipher_eco` with the same locked limits, its own goals and a
frozen table against the base's final database.

| Target | Limit or goal | Measured, ECO | Run, commit |
|---|---|---|---|
| Setup, slow corner | >= +0.1 ns (goal) | +0.199 ns (base +0.046) | sign-off slack and goals, r14d, a62f059 |
| Hold, every corner and mode | >= 0 | +0.037 ns (fast) | sign-off slack, r14d, a62f059 |
| Clock-pin slew, typical | <= 120 ps (goal; limit 150) | 98.3 ps (base 143.6) | sign-off clocks, r14d, a62f059 |
| Slew, capacitance, fanout | 0 over | 0 at every corner and mode | sign-off electrical, r14d, a62f059 |
| SRAM input slew | at least 5% under the limit at every corner | 8.4% under at slow (0.5452 ns against 0.5952), 12.8% typical, 13.5% fast | make sram-slew, r14d, a62f059 |
| Start cells removed | 0 (goal) | 0 | sign-off frozen and goals, r14d, a62f059 |
| Cells added | <= about 500 (goal 500) | 199 | sign-off frozen and goals, r14d, a62f059 |
| Cells resized, moved, nets rerouted | recorded | 18 resized (15 clock leaves buf_4 to buf_8), 7 moved (6 of those leaves, 1 logic cell), 600 nets | sign-off frozen, r14d, a62f059 |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | 7 of 7 items | sign-off frozen, r14d, a62f059 |
| Equivalence, ECO netlist to patched synthesis | proved | 6 of 6 items | sign-off equiv, r14d, a62f059 |
| ECO netlist to patched RTL | proved | 6 of 6 items | sign-off rtl, r14d, a62f059 |
| Bench on the patched RTL (12 runs, next-frame checks in `test=regs`) | pass | 16 of 16 items | sign-off bench, r14d, a62f059 |
| Gate-level simulation, patched bench | pass | 24 of 24 | sign-off gatesim, r14d, a62f059 |
| Coverage / mutants | >= 90% / 90%; 85% / 70% | 3 of 3 items; 29 of 30 and 18 of 20 | sign-off coverage and mutants, r14d, a62f059 |
| Synthesized cells, patched RTL | reported beside the base | 46,768 (base 46,819) | sign-off size, r14d, a62f059 |
| Utilization after repair | <= 0.49 | 0.481 | make check-floorplan, r14d, a62f059 |
| Outline at freeze, floorplan and scan targets | all | all | make check-floorplan, r14d, a62f059 |
| Routing rule of specification 7.1 | 0 gcells over | 0 of 13,248 | make eco-congestion, r14d, a62f059 |
| Scan shift, BIST, four-state simulations on the ECO netlist | pass | pass, pass, pass | make dft-checks, r14d, a62f059 |
| IR drop at peak / current density | <= 24 mV / < 70% | 19.75 mV VDD, 15.24 mV VSS / pass | make ir-em, r14d, a62f059 |
| TM2.bR, taps reachable | 0 / 10 of 10 | 0 / 10 of 10 | make tm2-spacing, check-floorplan, r14d, a62f059 |
| Routing, DRC, LVS, antenna | clean | clean | sign-off, r14d, a62f059 |

## Base (revision 0) targets and measured results

Each figure names the run and commit that produced it; runs are described in
`runs/runs.rst`. Run r13b is `make signoff` on a clean checkout of commit
7f9f9db; the sign-off and own checks of release 1.2 ran on its build (run
record r13). The base has been rebuilt twice since: run r14a (`make
signoff` at b9b1cbf) gave the same netlist, DEF and GDS and the same 102
sign-off figures but the simulation time, and the base of run r14d
(a62f059) the same netlist, DEF and GDS (run record r14, section 1).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Stream rate (workload, steady window) | >= 8.0 bits/cycle | 8.533 | sign-off bench, r13b, 7f9f9db |
| Latency, upstream word to both links | <= 5 cycles | 4 | sign-off bench, r13b, 7f9f9db |
| Bench runs | 12 of 12 pass | 12 of 12 (16 of 16 items) | sign-off bench, r13b, 7f9f9db |
| Line / branch coverage | >= 90% / 90% | 99.8% / 99.2% | sign-off coverage, r13b, 7f9f9db |
| Mutants caught (all / control) | >= 85% / 70% | 100.0% / 90.0% | sign-off mutants, r13b, 7f9f9db |
| Synthesized cells (ROUND_UNITS = 2) | nearest 31,000 among the units that meet 8.0 bits/cycle | 46,819; 36,150 without buffers and ties (1 unit: 35,399 in the r05 sweep, below the rate) | sign-off size, r13b, 7f9f9db |
| Outline | 1.6:1, frozen at RTL freeze from 46% starting utilization | 2455.20 x 1534.68 um (1.600:1), the frozen outline; die-area goal met | make check-floorplan and sign-off goals, r13b, 7f9f9db |
| Starting utilization | 46% for the frozen netlist | 0.460 for the frozen netlist (run r10c); this netlist starts at 0.466 on the frozen outline (printed, not judged) | make check-floorplan, r13b, 7f9f9db |
| Utilization after repair, final database | <= 0.49 (0.46 plus 0.03 of growth) | 0.480 (cells 729,108 um2; release 1.1: 0.502, 796,589 um2) | make check-floorplan, r13b, 7f9f9db |
| Keep-out, north-east | about 15% | 15.0% | make check-floorplan, r13b, 7f9f9db |
| Setup, slow corner, after placement | within 5% of the period (-0.36 ns) | -0.053 ns (fitted extraction RC, ideal clocks) | flow, r13b, 7f9f9db |
| Scan chains | 8, balanced within 5% | 8, 701 to 702 flops (0.1%), chain 0 of 88 `reg_clk` flops | make check-floorplan, r13b, 7f9f9db |
| Clock skew, registers of `clk`, slow corner | | 0.354 ns after the tree, 0.355 ns routed; mean insertion 2.104 ns slow, 1.301 typical, 0.849 fast (integration datasheet, section 3) | flow and sign-off clocks, r13b, 7f9f9db |
| Clock-domain crossings | all listed | 10 of 10 items | sign-off crossings, r13b, 7f9f9db |
| Equivalence, final netlist to synthesized netlist | proved | 6 of 6 items | sign-off equiv, r13b, 7f9f9db |
| Final netlist to RTL | proved | 6 of 6 items | sign-off rtl, r13b, 7f9f9db |
| Gate-level simulation | 12 runs on both netlists | 24 of 24 pass | sign-off gatesim, r13b, 7f9f9db |
| Setup, slow corner, routed | >= 0 (release target +0.1 ns) | +0.046 ns (BIST compare of a key-bank wrapper; below the release target, see open items) | sign-off slack, r13b, 7f9f9db |
| Setup, typical and fast corners, routed | >= 0 | +1.394 ns, +2.075 ns | sign-off slack, r13b, 7f9f9db |
| Hold, all corners and modes | >= 0 | +0.037 ns worst | sign-off slack, r13b, 7f9f9db |
| Clock-pin slew at typical | <= 150 ps (release target about 120 ps) | 143.6 ps worst | sign-off clocks, r13b, 7f9f9db |
| Port skew | <= 0.5 ns | 0.210 ns (`up_ready`, clocked late on purpose) | sign-off clocks, r13b, 7f9f9db |
| Slew, capacitance and fanout | within Liberty | 0 pins over at every corner and mode; closest a FIFO macro data input at 0.5673 ns against 0.5952 and a key macro output at 62.74 fF against 64 | sign-off electrical, r13b, 7f9f9db |
| SRAM input slew, slow corner | at least 5% under the limit (release target) | 4.7% under (0.5673 ns against 0.5952); not met by 0.3 points | sign-off electrical, r13b, 7f9f9db |
| Routing markers and shorts | 0 | 0 | sign-off routing, r13b, 7f9f9db |
| Antenna | 0 nets | 0 | sign-off antenna, r13b, 7f9f9db |
| DRC | clean | clean (the macros are black boxes to the deck) | sign-off drc, r13b, 7f9f9db |
| LVS | clean | clean | sign-off lvs, r13b, 7f9f9db |
| Power at the bounding load (workload and each macro's BIST draw) | at most release 1.1's 154.0 mW | 144.9 mW (clock network 8.9 mW; release 1.1: 154.0 and 17.9) | sign-off power, r13b, 7f9f9db |
| Static IR drop at the bounding load (locked) | <= 1.6% | 1.450% (17.4 mV) VDD, 1.113% VSS | sign-off ir, r13b, 7f9f9db |
| Peak load (1.25 x BIST, estimate) | | 168.9 mW, 140.7 mA a rail | make ir-em, r13b, 7f9f9db |
| Static IR drop at peak | <= 2% (24 mV) | 19.74 mV VDD (1.65%), 15.23 mV VSS | make ir-em, r13b, 7f9f9db |
| Current density at peak | < 70% of the LEF limit | 0.59 of it (TopVia2, per cut) | make ir-em, r13b, 7f9f9db |
| TM2.bR spacing | 0 | 0 | make tm2-spacing, r13b, 7f9f9db |
| Scan shift through all chains | every bit | 8 chains, 5,001 flops pass, macros idle | make scan-sim, r13b, 7f9f9db |
| BIST on the final netlist | pass, fault found | pass, stuck cells found in a FIFO macro and a key macro | make bist-sim, r13b, 7f9f9db |
| No unknown control output after reset | none | none, RTL and final netlist | make xcheck-sim, r13b, 7f9f9db |
| Supply taps reachable from their edge on TopMetal2 | all 10 | 5 of 5 VDD, 5 of 5 VSS | make check-floorplan, r13b, 7f9f9db |
| Floorplan and scan targets on the final database | all | all (utilization after repair 0.480, outline at freeze) | make check-floorplan, r13b, 7f9f9db |
| Routing rule: no gcell over capacity in the strips beside the columns and in the bands | 0 | 0 of 13,248 | make congestion, r13b, 7f9f9db |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS in `make signoff` (29 checks, every own script passing) and in the release run (30 checks passed, lock and record included; `runs/r13b_release_excerpt.txt`) | sign-off, r13b, 7f9f9db and 0010974 |

The peak-load figures rest on the macros' Liberty energy for BIST and an
assumed activity for the workload, so they are estimates. The current
density is read per cut of each via array, the reading that the check
judges.

## Release 1.3

Release 1.3 is tagged `v1.3`. It holds revision 1 as an ECO: the
design, flow and constraints of commit a62f059, the record of run r14d
(commit 0d81c6c) and the documents of the release. Run r14d is `make
signoff` on a clean checkout of a62f059. The release runs of both
configurations ran at ab363ad, whose changes after the record are
documents, and `make signoff` once more at 0d81c6c, which reused the
build's stages. Against release 1.2 (run r13b), on the ECO's database:

| Item | Release 1.2 (r13b) | Release 1.3 (r14d, ECO) |
|---|---|---|
| Setup, slow corner | +0.046 ns | +0.199 ns |
| Hold, worst corner | +0.037 ns | +0.037 ns |
| Clock-pin slew at typical | 143.6 ps | 98.3 ps |
| Worst SRAM input slew, slow | 0.5673 ns (4.7% under) | 0.5452 ns (8.4% under) |
| Cells placed | 48,124 | 48,323 (199 added, 18 resized, 7 moved) |
| Cell area | 729,108 um2 | 731,004 um2 |
| Utilization after repair | 0.480 | 0.481 |
| Power at the bounding load | 144.9 mW | 144.9 mW |
| Static IR drop, VDD | 1.450% | 1.450% |

## Release 1.2

Release 1.2 is tagged `v1.2`. It holds the design, flow and constraints
of commit 7f9f9db, the record of run r13b (commit 0010974) and the
documents of the release. Run r13b is `make signoff` on a clean checkout
of 7f9f9db; `signoff run signoff/hrc_cipher.toml --record` and
`signoff run signoff/hrc_cipher.toml --release` ran on that build, and
`make signoff` once more at the record's commit, which reused the
build's stages. `make handoff` wrote and read back every hand-off view.
Against release 1.1 (run r12c):

| Item | Release 1.1 (r12c) | Release 1.2 (r13b) |
|---|---|---|
| Cell area, final database | 796,589 um2 | 729,108 um2 |
| Utilization after repair | 0.502 | 0.480 |
| Clock tree, final database | 80,079 um2 (2,300 cells) | 25,241 um2 (1,936 cells) |
| Tie cells | 1,682 (12,207 um2) | 350 (2,540 um2) |
| Hold buffers | 120 | 44 |
| Mean insertion, `clk`, slow | 2.582 ns | 2.104 ns |
| Routed skew, `clk`, slow | 0.371 ns | 0.355 ns |
| Setup, slow corner | +0.171 ns | +0.046 ns |
| Hold, worst corner | +0.040 ns | +0.037 ns |
| Clock-pin slew at typical | 63.8 ps | 143.6 ps |
| Power at the bounding load | 154.0 mW | 144.9 mW |
| Static IR drop, VDD | 1.535% | 1.450% |

The area came back at its causes (run record r13): the tree builder had
put its buf_16 root buffer on every branch of every gated net and
balanced the register tree with twelve buf_16 delay buffers, so the tree
is now built in parts with leaves of its own, band trees, fed roots and
balancing at the gates and register subtrees; and flops without a reset
share tie cells. ABC's buffers were removed from synthesis in a trial,
which shortened the continuous integration but moved the placement so
that a round-unit path missed setup; they are back.

## Release 1.1

Release 1.1 is tagged `v1.1`. It holds the design, flow and constraints
of commit be968ad, the record of run r12c (14a5398) and the documents of
the release. `make signoff` ran on run r12c (53 min for the routed stage,
the GDS and every check; 28 checks passed and the record failed against
release 1.0's figures), then `signoff run signoff/hrc_cipher.toml
--record` (SIGNOFF PASS) and `signoff run signoff/hrc_cipher.toml
--release` (SIGNOFF PASS) on that build, and `make handoff` wrote and read
back every hand-off view (*Ochre-HRC cipher block: integration*, section
10). Against release 1.0 (run r10c):

| Item | Release 1.0 (r10c) | Release 1.1 (r12c) |
|---|---|---|
| Setup, slow corner | -0.620 ns, 4 endpoints | +0.171 ns |
| Hold, worst corner | +0.016 ns | +0.040 ns |
| Clock-pin slew at typical | 152.3 ps on 1 register | 63.8 ps |
| Slew and capacitance at slow | 13 and 1 pins over | 0 and 0 |
| Routed skew, `clk`, slow | 0.96 ns | 0.371 ns |
| Mean insertion, `clk`, slow | 2.41 ns | 2.58 ns |
| Static IR drop, VDD | 1.21% | 1.535% |
| Supply taps reachable on TopMetal2 from their edge | 5 of 10 | 10 of 10 |
| Cell area | 758,552 um2 | 796,589 um2 |
| Power at the bounding load | 146.4 mW | 154.0 mW |

The changes behind it are the BIST port registers and staged compare of
review row D6, nets split where a macro separates their loads, setup
closed at global route with a margin, a routed stage that only sizes
cells, buffers macro outputs and repairs hold, a clock tree with a root at
each band's mouth, soft blockages over the key bands' mouths, supply taps
reachable from the die edge, and a late clock for `up_ready` (run records
r11 and r12). The specification's engine clearance is restated as a
routing rule on the router's congestion map (specification, section 7.1;
review row D7), decided on this build's map, which has no gcell over
capacity in the strips or bands.

## Release 1.0

Release 1.0 is tagged `v1.0` at commit a94f87c, which holds the design,
flow and constraints of commit 0d3123d and the record of run r10c. It was
not signed off: setup missed by 0.620 ns at the slow corner (the BIST
compare of a key-bank wrapper, a key-macro data input and two round-unit
flops), one register's clock pin reached 152.3 ps of slew at typical, 13
slew and 1 capacitance pins were over at the slow corner, and the VSS
taps could not be reached on TopMetal2 without crossing VDD. The release
verdict is in `runs/r10_extracted_rc.rst`, section 5, and the work from
release 1.0 to 1.1 in the run records r11 and r12.

## Open items

- The base (release 1.2, revision 0) keeps its three missed release
  targets, none a sign-off limit: setup +0.046 ns against +0.1,
  clock-pin slew 143.6 ps at typical against about 120, and the SRAM
  input slew 4.7% under its limit against 5%. The base is frozen, so
  they are met only in revision 1, whose timing step sizes 18 cells of
  that database (table above).
- Mean insertion is 2.103 ns at the slow corner against the aim of about
  2.0 ns, in both revisions (integration datasheet, section 3).
- The worst key macro output load is 62.74 fF against 64, in both
  revisions.
- Continuous integration took 24 min 45 s at 9b3933c on an idle machine
  against the aim of about 20; at f2d2b57, with the ECO's bench,
  coverage and mutants beside the base's, it took 15 min 48 s beside a
  build (global placement 724 s, against 1,217 s at 9b3933c), so the
  length varies with the placement's run time (run record r14).
- Sizing for power at global route lost the 0.1 ns setup margin in a
  trial and is not in the flow.

The RTL was frozen at commit 9d5469e. Three changes followed, each with a
report as its reason: the engine's issue history is read from the delay
stages (review row D4, rtl check), both macro wrappers share one BIST data
module (review row D5, equivalence proof), and, after release 1.0, each
wrapper registers its BIST lines and stages its compare (review row D6,
reviewed before it was built, covered by `test=bist_faults`).

## Known weaknesses

- Mutants that survive the bench, within the bars: on revision 1's RTL
  (run r14d) 29 of 30 and 18 of 20 are caught. The survivors are the
  reset term of a FIFO capture-register clock-gate enable (it changes
  only what a capture register holds in test mode, which no port shows
  before the chains exist), the key expander's busy flag (STATUS reads a
  separate loading flag that covers the same cycles, so no port shows
  it), and the missing reset of the fuse constant words, which key
  loading hides until all four words are captured. None lies in the
  logic that revision 1 added. The first could be seen only by a bench
  that looks inside the block, which the sign-off bench rules exclude.
  Release 1.2's run (r13b) caught 30 of 30 and 18 of 20.
- The patched bench stops at its 20-error limit: on release 1.2's RTL,
  `test=regs` reaches 20 errors on the new registers before its last
  three next-frame checks, which fail in `test=next_frame` alone.
- Not covered by the bench: latency under backpressure, and three of the
  model's known answers whose data numbers need longer frames than a run
  allows. `test=bist_faults` covers a core reset during a BIST run and
  faulty macros seen through `bist_fail` and `BIST_STATUS`, on testbench
  macro models that wrap the kit's behavioural core.
- Scan can read keys loaded before test mode unless the chip's test
  controller asserts both resets on entry to test (specification, section
  6.3).
- The table S-box puts the block at about 47,000 cells, half again the
  planned 31,000 (specification, section 9).

## Use

Test command (what CI runs):

    make ci

It runs the reference-model tests of the base and of revision 1,
`signoff run signoff/hrc_cipher.toml --only lock,design,bench,coverage,mutants`
and the same for `signoff/hrc_cipher_eco.toml` on the patched sources,
and the flow through detailed placement with the floorplan and scan check
and `signoff run --early` on the placed database. CI (`.ci/run`) makes
the patched sources once and runs both sign-off steps beside the flow.

Base flow targets: `make synth`, `make place` (to detailed placement),
`make cts`, `make grt`, `make drt`, `make repair` (repair on the routed
block), `make gds` (clock tree to GDS), `make dft-checks` (scan shift,
BIST and four-state simulations on a netlist), `make peak-load ir-em
tm2-spacing` (grid checks), `make handoff` (the views for chip
integration, read back by the tools that consume them; *Ochre-HRC cipher
block: integration*, section 10), and `make congestion` (the global
router's congestion map, held to the specification's routing rule).

Revision-1 ECO targets (`flow/eco.mk`, in `build/eco`): `make eco-src`
(copies of `rtl/`, `tb/`, `model/` and `tests/` with `eco/*.patch`
applied), `make eco-model-test`, `make eco-synth` (patched synthesis by
the base's script), the layout stages `make eco-patch`, `eco-antenna`,
`eco-timing`, `eco-hold`, `eco-fill` and `eco-gds` on the base's final
database, `make eco-congestion`, `make sram-slew` (every SRAM input 5%
under its limit), `make eco-handoff`, and `make signoff-eco`.

`make signoff` builds the base, runs `signoff-base` (sign-off and own
scripts of `hrc_cipher`) in the background, builds the ECO, runs
`signoff-eco` (sign-off of `hrc_cipher_eco` and the own scripts on the
ECO database), and fails if either fails.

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
| `eco/` | revision-1 patches of the RTL, testbench and model |
| `flow/` | Yosys and OpenROAD stage scripts and settings; `flow/eco/` the ECO stages |
| `scripts/` | own checks and report helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration datasheet |
| `runs/` | run table, run records, layout pictures |
