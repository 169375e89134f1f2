# Ochre-HRC: HDCP 2.3 repeater cipher block

`hrc_cipher` is the HDCP 2.3 repeater cipher of an automotive display
serializer, in IHP SG13G2 at 140 MHz. It decrypts the upstream stream and
re-encrypts every word for two downstream links, each stream under its own
session key in AES-128 counter mode. One engine of two pipelined round units
serves the three streams round-robin; round keys sit in four 64x64 SRAM macros
and keystream in three FIFOs of two 256x64 macros each. The block is one flat
level of about 46,000 cells after synthesis (36,091 without buffers and ties,
48,271 placed) and ten macros, with full scan, clock gating, memory BIST on
every macro and a four-phase register port on its own clock.

![Routed layout, revision 3](runs/r16a_routed.png)

The picture shows the routed layout of run r16a, revision 3 (release
1.5): macro columns west and east, the fuse-bank keep-out at the
north-east corner, the engine in the middle.

**Status: signed off, release 1.5 (revision 3).** Revision 3 keeps the
registers of revision 1 (`NEXT_FRAME_LO`, `NEXT_FRAME_HI`, `REVISION`)
and every rule of the interface (specification, section 11.2). Against
release 1.4 it mends two rules that revision 2 broke: a frame start
accepted just before a BIST run disables the streams starts the waiting
streams whose block 0 is ready, and after test mode the fuse loader
reads the constant again from word 0 whichever of `test_mode` and
`fuse_ack` falls first. `REVISION` reads 3. The block is built by the
flow from the RTL (run record r16). Release 1.5 carries the design,
flow and constraints of commit 92c5ac9 and the record of its build, run
r16a (commit 66a6e27). `signoff run --record` and `signoff run
--release` on that build, from the repository with the lock compared,
read SIGNOFF PASS, and `make signoff` at the record's commit, which
reused the build's stages, read SIGNOFF PASS with every own script
passing (run record r16, section 4). Revision 1's ECO scripts and
patches stay in the tree outside the build and CI and run at tag `v1.3`
(commit 05d8f9c).

## Targets and measured results

Run r16a is `make final signoff` on a clean checkout of commit f3bd713,
moved to commit 92c5ac9, where `make final` rebuilt the routed repair,
the last stage and the GDS (run record r16, section 3). Figures come from `signoff run --record` on that build
and from the project's own scripts on its final database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Stream rate (workload, steady window) | >= 8.0 bits/cycle | 8.533 | sign-off bench, r16a, 92c5ac9 |
| Latency, upstream word to both links | <= 5 cycles | 4 | sign-off bench, r16a, 92c5ac9 |
| Bench runs | 12 of 12 pass | 12 of 12 (16 of 16 items), with the fuse-address window in every run, the BIST sweep across a held frame start and a frame start at each of the first six edges of a BIST run in `test=bist`, and the fuse restart after test mode in `test=testmode` | sign-off bench, r16a, 92c5ac9 |
| Bench runs at `ROUND_UNITS` 3 | 12 of 12 pass | 12 of 12 | make bench-units in CI, r17a, 9148b63 |
| Line / branch coverage | >= 90% / 90% | 99.8% / 99.2% | sign-off coverage, r16a, 92c5ac9 |
| Mutants caught (all / control) | >= 85% / 70% | 96.7% (29 of 30) / 90.0% (18 of 20) | sign-off mutants, r16a, 92c5ac9 |
| Synthesized cells (ROUND_UNITS = 2) | nearest 31,000 among the units that meet 8.0 bits/cycle | 46,511 by sign-off's count (flow: 46,521; 36,091 without buffers and ties) | sign-off size, r16a, 92c5ac9 |
| Outline | 1.6:1, frozen at RTL freeze from 46% starting utilization | 2455.20 x 1534.68 um (1.600:1), the frozen outline; die-area goal met | make check-floorplan, sign-off goals, r16a, 92c5ac9 |
| Utilization after repair, final database | <= 0.49 | 0.481 (cells 732,021 um2) | make check-floorplan, r16a, 92c5ac9 |
| Keep-out, north-east | about 15% | 15.0% | make check-floorplan, r16a, 92c5ac9 |
| Scan chains | 8, balanced within 5% | 8, 702 flops on each `clk` chain (0.0%), chain 0 of 88 `reg_clk` flops | make check-floorplan, r16a, 92c5ac9 |
| Engine clearance beside the columns | no engine cell within 100 um | 0 of 469 at each column | make check-floorplan, r16a, 92c5ac9 |
| Equivalence, final netlist to synthesized netlist / to RTL | proved | 6 of 6 items each | sign-off equiv, rtl, r16a, 92c5ac9 |
| Gate-level simulation | 12 runs on both netlists | 24 of 24 pass | sign-off gatesim, r16a, 92c5ac9 |
| Clock-domain crossings | all listed | 10 of 10 items | sign-off crossings, r16a, 92c5ac9 |
| Setup, slow corner, routed | >= 0 (release target +0.1 ns, goal) | +0.151 ns (round-unit state register) | sign-off slack, goals, r16a, 92c5ac9 |
| Setup, typical and fast corners | >= 0 | +1.323 ns, +1.973 ns | sign-off slack, r16a, 92c5ac9 |
| Hold, every corner and mode | >= 0 (goal) | +0.041 ns (fast, a key macro's BIST address) | sign-off slack, goals, r16a, 92c5ac9 |
| Recovery and removal of the resets | >= 0 | recovery +2.574 ns (core reset at a round register, slow), removal +0.248 ns (core reset at a session-key register, fast) | sign-off slack, r16a, 92c5ac9 |
| Clock-pin slew, typical | <= 150 ps (release target 120 ps, goal) | 97.3 ps | sign-off clocks, goals, r16a, 92c5ac9 |
| Port skew | <= 0.5 ns | 0.489 ns (`up_ready`, clocked late on purpose; 0.011 ns under the limit) | sign-off clocks, r16a, 92c5ac9 |
| Clock skew and mean insertion, `clk`, slow |  | 0.615 ns (`up_ready` is the latest pin); mean 2.136 ns (integration datasheet, section 3) | flow, sign-off clocks, r16a, 92c5ac9 |
| Slew, capacitance and fanout | within Liberty | 0 pins over at every corner and mode; closest a FIFO macro data input at 0.5459 ns against 0.5952 and a key macro output at 61.96 fF against 64 | sign-off electrical, r16a, 92c5ac9 |
| SRAM input slew | at least 5% under the limit at every corner | 8.3% under at slow (0.5459 ns), 13.3% typical, 13.5% fast | make sram-slew, r16a, 92c5ac9 |
| Routing markers, shorts, opens | 0 | 0 | sign-off routing, r16a, 92c5ac9 |
| Antenna | 0 nets | 0 | sign-off antenna, r16a, 92c5ac9 |
| DRC / LVS | clean | clean / clean (the macros are black boxes to the DRC deck) | sign-off drc, lvs, r16a, 92c5ac9 |
| Power at the bounding load | at most release 1.1's 154.0 mW | 145.2 mW | sign-off power, r16a, 92c5ac9 |
| Static IR drop at the bounding load (locked) | <= 1.6% | 1.453% (17.4 mV) VDD, 1.112% VSS | sign-off ir, r16a, 92c5ac9 |
| Peak load (1.25 x BIST, estimate) |  | 168.4 mW, 140.4 mA a rail | make ir-em, r16a, 92c5ac9 |
| Static IR drop at peak | <= 2% (24 mV) | 19.48 mV VDD (1.62%), 15.09 mV VSS | make ir-em, r16a, 92c5ac9 |
| Current density at peak | < 70% of the LEF limit | 0.58 of it (TopVia2, per cut) | make ir-em, r16a, 92c5ac9 |
| TM2.bR spacing / supply taps reachable on TopMetal2 | 0 / 10 of 10 | 0 / 10 of 10 | make tm2-spacing, check-floorplan, r16a, 92c5ac9 |
| Routing rule: no gcell over capacity in the strips and bands | 0 | 0 of 13,248 | make congestion, r16a, 92c5ac9 |
| Scan shift through all chains | every bit | 8 chains, 5,002 flops pass, macros idle | make scan-sim, r16a, 92c5ac9 |
| Flop states after the test-entry reset | every flop at reset but the registers without reset | 0 of 5,002 differ in both cases (81 exempt flops) | make reset-sim, r16a, 92c5ac9 |
| BIST on the final netlist | pass, fault found | pass, stuck cells found in a FIFO macro and a key macro | make bist-sim, r16a, 92c5ac9 |
| No unknown control output after reset | none | none, RTL and final netlist | make xcheck-sim, r16a, 92c5ac9 |
| Hand-off views read back | every view | every view; mean clock-to-output 2.309 ns slow, 1.438 typical, 0.947 fast | make handoff, r16a, 92c5ac9 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS in `signoff run --record` (29 checks, lock compared), in the release run (30 checks, lock and record compared; `runs/r16a_release_excerpt.txt`) and in `make signoff` at the record's commit 66a6e27 (29 checks, every own script passing, exit 0) | sign-off, r16a, 92c5ac9 |

The peak-load figures rest on the macros' Liberty energy for BIST and an
assumed activity for the workload, so they are estimates. The current
density is read per cut of each via array, the reading that the check
judges.

## Release 1.5

Release 1.5 is tagged `v1.5`. It holds revision 3, built by the flow
from the RTL: the design, flow and constraints of commit 92c5ac9, the
record of run r16a (commit 66a6e27) and the documents of the release.
Each of the two mends has a test that fails on release 1.4 (run record
r16, section 1): `test=bist` accepts a frame start at each of the first
six edges after `bist_en` rises, and `test=testmode` restarts the fuse
load after test mode with `fuse_ack` still high, after each of words 0,
1 and 2. The first layout of revision 3 missed setup by 0.023 ns at
`up_ready`, whose late clock had lost most of its offset in routing. The
last stage now lengthens that clock on the routed database and buffers
the register's own inputs that lose hold (run record r16, section 3).
Against release 1.4 (run r15a):

| Item | Release 1.4 (r15a) | Release 1.5 (r16a) |
|---|---|---|
| Setup, slow corner | +0.123 ns | +0.151 ns |
| Hold, worst corner | +0.045 ns | +0.041 ns |
| Clock-pin slew at typical | 98.1 ps | 97.3 ps |
| Worst SRAM input slew, slow | 0.5523 ns (7.2% under) | 0.5459 ns (8.3% under) |
| Port skew | 0.354 ns | 0.489 ns |
| Mean insertion, `clk`, slow | 2.140 ns | 2.136 ns |
| Synthesized cells (sign-off) | 46,429 | 46,511 |
| Cells placed | 48,526 | 48,271 |
| Cell area | 734,930 um2 | 732,021 um2 |
| Utilization after repair | 0.482 | 0.481 |
| Power at the bounding load | 145.3 mW | 145.2 mW |
| Static IR drop, VDD | 1.454% | 1.453% |
| Static IR drop at peak, VDD | 19.55 mV | 19.48 mV |

## Release 1.4

Release 1.4 is tagged `v1.4`. It holds revision 2, built by the flow
from the RTL: the design, flow and constraints of commit 9710edb, the
record of run r15a (commit 80a911e) and the documents of the release.
Each of the three mends has a test that fails on release 1.3 (run
record r15, section 2): the bench's fuse bank checks the address window
in every run, `test=bist` sweeps the start of a BIST run across a held
frame start, and `make reset-sim` shifts every chain out of the final
netlist after the test-entry reset. Two faults of the first layout were
mended in the last stage before the release build: a gate that the
diode rounds left over the antenna rule gets a buffer beside it, and an
engine cell at a band mouth moves back into its band. Against release
1.3 (run r14d, the ECO's database):

| Item | Release 1.3 (r14d, ECO) | Release 1.4 (r15a) |
|---|---|---|
| Setup, slow corner | +0.199 ns | +0.123 ns |
| Hold, worst corner | +0.037 ns | +0.045 ns |
| Clock-pin slew at typical | 98.3 ps | 98.1 ps |
| Worst SRAM input slew, slow | 0.5452 ns (8.4% under) | 0.5523 ns (7.2% under) |
| Port skew | 0.211 ns | 0.354 ns |
| Mean insertion, `clk`, slow | 2.103 ns | 2.140 ns |
| Synthesized cells (sign-off) | 46,768 | 46,429 |
| Cells placed | 48,323 | 48,526 |
| Cell area | 731,004 um2 | 734,930 um2 |
| Utilization after repair | 0.481 | 0.482 |
| Power at the bounding load | 144.9 mW | 145.3 mW |
| Static IR drop, VDD | 1.450% | 1.454% |
| Static IR drop at peak, VDD | 19.75 mV | 19.55 mV |

## Release 1.3

Release 1.3 is tagged `v1.3`. It holds revision 1 as an ECO on release
1.2's database, whose make file (`flow/eco.mk`), stages (`flow/eco/`),
patches (`eco/`) and sign-off configuration (`signoff/hrc_cipher_eco.toml`)
run at that tag (commit 05d8f9c): the design, flow and constraints of
commit a62f059, the record of run r14d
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

- Mean insertion is 2.136 ns at the slow corner against the aim of
  about 2.0 ns (integration datasheet, section 3), and the routed skew of
  `clk` 0.615 ns, of which `up_ready`'s late clock is the top (release
  1.2: 0.355 ns).
- Port skew is 0.489 ns against 0.5, so `up_ready`'s clock has 0.011 ns
  left. A later clock there would need the input path from `dn0_ready`
  and `dn1_ready` shortened instead.
- The worst key macro output load is 61.96 fF against 64.
- Continuous integration runs near the aim of about 20 min, and its
  length follows global placement's run time: `.ci/run` on a clean
  clone with an empty environment passed in 15 min 55 s at 9148b63,
  with `make bench-units`, and no other run on the machine (global
  placement 780 s, run record r17), but in 23 min 20 s at 017b55a on an
  idle machine (global placement 1,142 s, run record r15).
- Sizing for power at global route lost the 0.1 ns setup margin in a
  trial and is not in the flow.

The RTL was frozen at commit 9d5469e. Three changes followed, each with a
report as its reason: the engine's issue history is read from the delay
stages (review row D4, rtl check), both macro wrappers share one BIST data
module (review row D5, equivalence proof), and, after release 1.0, each
wrapper registers its BIST lines and stages its compare (review row D6,
reviewed before it was built, covered by `test=bist_faults`). Revisions
1, 2 and 3 changed the RTL afterwards, each with its tests (specification,
section 11).

## Known weaknesses

- Mutants that survive the bench, within the bars: on revision 3's RTL
  (run r16a) 29 of 30 and 18 of 20 are caught, as on revision 2. The survivors are the
  reset term of a FIFO capture-register clock-gate enable (it changes
  only what a capture register holds in test mode, which no port shows
  before the chains exist), the key expander's busy flag (STATUS reads a
  separate loading flag that covers the same cycles, so no port shows
  it), and the missing reset of the fuse constant words, which key
  loading hides until all four words are captured. The first could be
  seen only by a bench that looks inside the block, which the sign-off
  bench rules exclude. Release 1.2's run (r13b) caught 30 of 30 and 18
  of 20.
- The sign-off bench runs at `ROUND_UNITS` 2 only, because it cannot
  override the parameter. `make bench-units`, part of CI, runs the same
  twelve runs at `ROUND_UNITS` 3 on a copy of `rtl/hrc_cipher.sv` whose
  default is changed (run record r17). No test in CI runs the block at
  one unit. A probe there passed 9 of 12 runs: `test=workload` fails on
  the rate (4.267 bits a cycle against 8.0), as it must at one unit
  (specification, section 9), and `test=regs` (the held frame start
  sweep) and `test=rekey` (a stream not yet running 264 cycles after its
  re-key) fail too. Whether those two come from the testbench's waits or
  from the RTL was not analysed. The sweep across a held frame start
  holds the all-or-none rule for the held word; the other BIST runs judge
  each stream of a held word on its own. In the six-edge trial, the
  expected keystream comes from the bench's own scoreboard, and a word
  at the fourth edge has two allowed outcomes of which only one was seen.
  The fuse bank drops `fuse_ack` three cycles after `fuse_req` falls in
  every run but the restart after test mode, and no run resets the core
  during a load. In that restart `test_mode` always rises before the
  first falling edge of `fuse_ack` after the capture.
- The placement stage leaves one buffer without a load (`place16349`,
  sg13g2_buf_1 on a round-unit loop register, present from placement in
  run r16a); it is in the signed-off layout and costs one cell and one
  input load.
- `make reset-sim` is a zero-delay, two-state simulation; recovery and
  removal of the new reset loads are judged by sign-off's timing, not by
  the simulation.
- Branches not covered by the bench (run r16a): test mode after the
  fuse constant is loaded (`rtl/hrc_fuse_loader.sv:44`, else), the word
  counter held at its maximum (`rtl/hrc_datapath.sv:153`) and the BIST
  controller's default state (`rtl/hrc_mbist.sv:158`).
- A frame start accepted at the edge at which a `FRAME_LEN` write takes
  effect is judged against the old length; the interface does not state
  this one-edge case. The bench still waits up to 300 cycles for block 0
  after a flush, where the interface now bounds it at 64.
- Not covered by the bench: latency under backpressure, and three of the
  model's known answers whose data numbers need longer frames than a run
  allows. `test=bist_faults` covers a core reset during a BIST run and
  faulty macros seen through `bist_fail` and `BIST_STATUS`, on testbench
  macro models that wrap the kit's behavioural core.
- Scan can read keys loaded before test mode unless the chip's test
  controller asserts both resets on entry to test (specification, section
  6.3).
- The table S-box puts the block at about 46,000 cells, half again the
  planned 31,000 (specification, section 9).

## Use

Test command (what CI runs):

    make ci

It runs the reference-model tests, and beside the flow through detailed
placement with the floorplan and scan check and `signoff run --early` on
the placed database, both
`signoff run signoff/hrc_cipher.toml --only lock,design,bench,coverage,mutants`
and `make bench-units`, the testbench's twelve runs at `ROUND_UNITS` 3
(`.ci/run`).

Flow targets: `make synth`, `make place` (to detailed placement),
`make cts`, `make grt`, `make drt`, `make repair` (repair on the routed
block), `make gds` (clock tree to GDS), `make dft-checks` (scan shift,
BIST, four-state and reset-before-scan simulations on a netlist),
`make peak-load ir-em tm2-spacing` (grid checks), `make sram-slew`
(every SRAM input 5% under its slew limit at each corner), `make
handoff` (the views for chip integration, read back by the tools that
consume them; *Ochre-HRC cipher block: integration*, section 10), and
`make congestion` (the global router's congestion map, held to the
specification's routing rule).

`make signoff` builds the block, runs `signoff run
signoff/hrc_cipher.toml`, every own script on the final database and
`make bench-units`, and fails if any fails. The revision-1 ECO targets
of `flow/eco.mk` are not included by the Makefile; they run at tag
`v1.3`.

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
| `eco/` | revision-1 ECO patches, applied in the sources since revision 2; they run at tag `v1.3` |
| `flow/` | Yosys and OpenROAD stage scripts and settings; `flow/eco/` and `flow/eco.mk` the revision-1 ECO, outside the build |
| `scripts/` | own checks and report helpers |
| `signoff/` | sign-off configuration, locked limits, open items; `hrc_cipher_eco.toml` signs off revision 1 at tag `v1.3` |
| `doc/` | specification, interface, design review, integration datasheet |
| `runs/` | run table, run records, layout pictures |
