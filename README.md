# Ochre-HRC: HDCP 2.3 repeater cipher block

`hrc_cipher` is the HDCP 2.3 repeater cipher of an automotive display
serializer, in IHP SG13G2 at 140 MHz. It decrypts the upstream stream and
re-encrypts every word for two downstream links, each stream under its own
session key in AES-128 counter mode. One engine of two pipelined round units
serves the three streams round-robin; round keys sit in four 64x64 SRAM macros
and keystream in three FIFOs of two 256x64 macros each. The block is one flat
level of about 46,000 cells after synthesis (36,196 without buffers and ties,
49,182 placed) and ten macros, with full scan, clock gating, memory BIST on
every macro and a four-phase register port on its own clock.

![Routed layout, revision 4](runs/r18a_routed.png)

The picture shows the routed layout of run r18a, revision 4 (release
1.6): macro columns west and east, the fuse-bank keep-out at the
north-east corner, the engine in the middle.

**Status: signed off, release 1.6 (revision 4).** Revision 4 keeps the
registers of revision 1 (`NEXT_FRAME_LO`, `NEXT_FRAME_HI`, `REVISION`)
and every rule of the interface (specification, section 11.2). Against
release 1.5 it mends one rule that revision 3 broke: an alignment error
sets `STATUS[3]` from the registered stream states, as the hold of the
frame start and the recovering set do, so an early frame start in the
cycle of a stream's disable takes the states of one moment. `REVISION`
reads 4. The block is built by the flow from the RTL (run record r18).
Release 1.6 carries the design, flow and constraints of commit 37dabc7,
the testbench of commit 3666424 and the record of its build, run r18a
(commit 0eaaf40). `signoff run --record` and `signoff run --release` on
that build, from the repository with the lock compared, read SIGNOFF
PASS, and `make signoff` at the record's commit, which reused the
build's stages, read SIGNOFF PASS with every own script passing (run
record r18, section 3).
Revision 1's ECO scripts and patches stay in the tree outside the build
and CI and run at tag `v1.3` (commit 05d8f9c). The flow of release 1.6
is that of release 1.5; its last stage's late-clock and clearance steps
found nothing to do on this layout and stay in the flow.

## Targets and measured results

Run r18a is `make final` on a clean checkout of commit 37dabc7 (run
record r18). Figures come from `signoff run --record` on that build at
commit 3666424, whose changes after 37dabc7 are the testbench and
documents, and from the project's own scripts on its final database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Stream rate (workload, steady window) | >= 8.0 bits/cycle | 8.533 | sign-off bench, r18a, 3666424 |
| Latency, upstream word to both links | <= 5 cycles | 4 | sign-off bench, r18a, 3666424 |
| Bench runs | 12 of 12 pass | 12 of 12 (16 of 16 items), with the fuse-address window in every run, the BIST sweep across a held frame start and a frame start at each of the first six edges of a BIST run in `test=bist`, the fuse restart after test mode in `test=testmode`, and an early frame start swept across a register disable and a BIST entry of each stream in `test=align` | sign-off bench, r18a, 3666424 |
| Bench runs at `ROUND_UNITS` 3 | 12 of 12 pass | 12 of 12 | make bench-units, r18a, 3666424 |
| Line / branch coverage | >= 90% / 90% | 99.8% / 99.2% | sign-off coverage, r18a, 3666424 |
| Mutants caught (all / control) | >= 85% / 70% | 100% (30 of 30) / 90.0% (18 of 20) | sign-off mutants, r18a, 3666424 |
| Synthesized cells (ROUND_UNITS = 2) | nearest 31,000 among the units that meet 8.0 bits/cycle | 46,611 by sign-off's count (flow: 46,621; 36,196 without buffers and ties) | sign-off size, r18a, 37dabc7 |
| Outline | 1.6:1, frozen at RTL freeze from 46% starting utilization | 2455.20 x 1534.68 um (1.600:1), the frozen outline; die-area goal met | make check-floorplan, sign-off goals, r18a, 37dabc7 |
| Utilization after repair, final database | <= 0.49 | 0.483 (cells 740,028 um2) | make check-floorplan, r18a, 37dabc7 |
| Keep-out, north-east | about 15% | 15.0% | make check-floorplan, r18a, 37dabc7 |
| Scan chains | 8, balanced within 5% | 8, 702 flops on each `clk` chain (0.0%), chain 0 of 88 `reg_clk` flops | make check-floorplan, r18a, 37dabc7 |
| Engine clearance beside the columns | no engine cell within 100 um | 0 of 466 at each column | make check-floorplan, r18a, 37dabc7 |
| Equivalence, final netlist to synthesized netlist / to RTL | proved | 6 of 6 items each | sign-off equiv, rtl, r18a, 37dabc7 |
| Gate-level simulation | 12 runs on both netlists | 24 of 24 pass | sign-off gatesim, r18a, 3666424 |
| Clock-domain crossings | all listed | 10 of 10 items | sign-off crossings, r18a, 37dabc7 |
| Setup, slow corner, routed | >= 0 (release target +0.1 ns, goal) | +0.114 ns (`dn0_ready` to a clock gate of the `dn0` skid buffer) | sign-off slack, goals, r18a, 37dabc7 |
| Setup, typical and fast corners | >= 0 | +1.370 ns, +2.070 ns | sign-off slack, r18a, 37dabc7 |
| Hold, every corner and mode | >= 0 (goal) | +0.037 ns (fast, a key macro's data input) | sign-off slack, goals, r18a, 37dabc7 |
| Recovery and removal of the resets | >= 0 | recovery +2.179 ns (core reset at a round-key register, slow), removal +0.302 ns (port reset at a read-data register, fast) | sign-off slack, r18a, 37dabc7 |
| Clock-pin slew, typical | <= 150 ps (release target 120 ps, goal) | 98.1 ps | sign-off clocks, goals, r18a, 37dabc7 |
| Port skew | <= 0.5 ns | 0.320 ns (`up_ready`, clocked late on purpose) | sign-off clocks, r18a, 37dabc7 |
| Clock skew and mean insertion, `clk`, slow |  | 1.008 ns (a key bank's BIST address register is the latest pin, run record r18, section 2); mean 2.149 ns (integration datasheet, section 3) | flow, sign-off clocks, r18a, 37dabc7 |
| Slew, capacitance and fanout | within Liberty | 0 pins over at every corner and mode; closest a FIFO macro data input at 0.5363 ns against 0.5952 and a FIFO macro output at 61.39 fF against 64 | sign-off electrical, r18a, 37dabc7 |
| SRAM input slew | at least 5% under the limit at every corner | 9.9% under at slow (0.5363 ns), 14.3% typical, 14.5% fast | make sram-slew, r18a, 37dabc7 |
| Routing markers, shorts, opens | 0 | 0 | sign-off routing, r18a, 37dabc7 |
| Antenna | 0 nets | 0 | sign-off antenna, r18a, 37dabc7 |
| DRC / LVS | clean | clean / clean (the macros are black boxes to the DRC deck) | sign-off drc, lvs, r18a, 37dabc7 |
| Power at the bounding load | at most release 1.1's 154.0 mW | 145.1 mW | sign-off power, r18a, 37dabc7 |
| Static IR drop at the bounding load (locked) | <= 1.6% | 1.453% (17.4 mV) VDD, 1.121% VSS | sign-off ir, r18a, 37dabc7 |
| Peak load (1.25 x BIST, estimate) |  | 168.6 mW, 140.5 mA a rail | make ir-em, r18a, 37dabc7 |
| Static IR drop at peak | <= 2% (24 mV) | 19.43 mV VDD (1.62%), 15.20 mV VSS | make ir-em, r18a, 37dabc7 |
| Current density at peak | < 70% of the LEF limit | 0.58 of it (TopVia2, per cut) | make ir-em, r18a, 37dabc7 |
| TM2.bR spacing / supply taps reachable on TopMetal2 | 0 / 10 of 10 | 0 / 10 of 10 | make tm2-spacing, check-floorplan, r18a, 37dabc7 |
| Routing rule: no gcell over capacity in the strips and bands | 0 | 0 of 13,248 | make congestion, r18a, 37dabc7 |
| Scan shift through all chains | every bit | 8 chains, 5,002 flops pass, macros idle | make scan-sim, r18a, 37dabc7 |
| Flop states after the test-entry reset | every flop at reset but the registers without reset | 0 of 5,002 differ in both cases (81 exempt flops) | make reset-sim, r18a, 37dabc7 |
| BIST on the final netlist | pass, fault found | pass, stuck cells found in a FIFO macro and a key macro | make bist-sim, r18a, 37dabc7 |
| No unknown control output after reset | none | none, RTL and final netlist | make xcheck-sim, r18a, 37dabc7 |
| Hand-off views read back | every view | every view; mean clock-to-output 2.302 ns slow, 1.433 typical, 0.946 fast | make handoff, r18a, 37dabc7 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS in `signoff run --record` (29 checks, lock compared), in the release run (30 checks, lock and record compared; `runs/r18a_release_excerpt.txt`) and in `make signoff` at the record's commit 0eaaf40 (29 checks, every own script passing, exit 0) | sign-off, r18a, 37dabc7 |

The peak-load figures rest on the macros' Liberty energy for BIST and an
assumed activity for the workload, so they are estimates. The current
density is read per cut of each via array, the reading that the check
judges.

## Release 1.6

Release 1.6 is tagged `v1.6`. It holds revision 4, built by the flow
from the RTL: the design, flow and constraints of commit 37dabc7, the
testbench of commit 3666424, the record of run r18a (commit 0eaaf40)
and the documents of the release. The mend has a test that fails on
release 1.5 (run record r18, section 1): `test=align` sweeps an early
frame start across a register disable and a BIST entry of each stream
and requires `STATUS[3]` set exactly when the word was held. On release
1.5's regfile it fails at two delays of every stream. Against release
1.5 (run r16a):

| Item | Release 1.5 (r16a) | Release 1.6 (r18a) |
|---|---|---|
| Setup, slow corner | +0.151 ns | +0.114 ns |
| Hold, worst corner | +0.041 ns | +0.037 ns |
| Clock-pin slew at typical | 97.3 ps | 98.1 ps |
| Worst SRAM input slew, slow | 0.5459 ns (8.3% under) | 0.5363 ns (9.9% under) |
| Port skew | 0.489 ns | 0.320 ns |
| Mean insertion, `clk`, slow | 2.136 ns | 2.149 ns |
| Routed skew, `clk`, slow | 0.615 ns | 1.008 ns |
| Synthesized cells (sign-off) | 46,511 | 46,611 |
| Cells placed | 48,271 | 49,182 |
| Cell area | 732,021 um2 | 740,028 um2 |
| Utilization after repair | 0.481 | 0.483 |
| Power at the bounding load | 145.2 mW | 145.1 mW |
| Static IR drop, VDD | 1.453% | 1.453% |
| Static IR drop at peak, VDD | 19.48 mV | 19.43 mV |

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

- Mean insertion is 2.149 ns at the slow corner against the aim of
  about 2.0 ns (integration datasheet, section 3). The routed skew of
  `clk` is 1.008 ns (release 1.2: 0.355 ns). Key bank 1's macros and the
  key banks' BIST address registers are clocked late, because a delay
  buffer of the tree (sg13g2_buf_2) drives 1,043 um of wire to the
  bank's macro clock buffer, and the bank's macro clock moved from 1.689
  ns at the tree stage to 2.350 ns after routing (run record r18,
  section 2). The routed repair's hold buffers closed the hold misses
  that this caused at the bank's macro inputs (173 hold buffers, against
  63 in release 1.5).
- Port skew is 0.320 ns against 0.5 (`up_ready`). The worst setup path
  at the slow corner is the input path from `dn0_ready` to a clock gate
  of the `dn0` skid buffer (+0.114 ns), where the flow read +0.130 ns.
- The worst macro output load is 61.39 fF against 64 (a FIFO macro).
- Continuous integration runs near the aim of about 20 min, and its
  length follows global placement's run time: `.ci/run` on a clean
  clone with an empty environment and no other run on the machine
  passed 4 of 4 steps in 18 min 21 s at 0987f8c (global placement
  917 s, run record r18), in 15 min 55 s at 9148b63 (global placement
  780 s, run record r17) and in 23 min 20 s at 017b55a (global
  placement 1,142 s, run record r15).
- Sizing for power at global route lost the 0.1 ns setup margin in a
  trial and is not in the flow.

The RTL was frozen at commit 9d5469e. Three changes followed, each with a
report as its reason: the engine's issue history is read from the delay
stages (review row D4, rtl check), both macro wrappers share one BIST data
module (review row D5, equivalence proof), and, after release 1.0, each
wrapper registers its BIST lines and stages its compare (review row D6,
reviewed before it was built, covered by `test=bist_faults`). Revisions
1 to 4 changed the RTL afterwards, each with its tests (specification,
section 11).

## Known weaknesses

- Mutants that survive the bench, within the bars: on revision 4's RTL
  (run r18a) 30 of 30 and 18 of 20 are caught. The missing reset of the
  fuse constant words, which survived on revision 3 (key loading hides
  it until all four words are captured), was drawn again and set aside
  by the command's rule this time, and another mutant drawn in its
  place. No test was written against it. The control survivors are the reset term of a FIFO capture-register
  clock-gate enable (it changes only what a capture register holds in
  test mode, which no port shows before the chains exist) and the key
  expander's busy flag (STATUS reads a separate loading flag that covers
  the same cycles, so no port shows it). The first could be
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
- The disable sweep of `test=align` finds release 1.5's fault at only
  two delays of each stream, and it fails a stream for which no early
  frame start was held, so a block that took the state after the
  disable at every delay, which the interface allows between `reg_req`
  and `reg_ack`, would fail it. Its BIST trials read `STATUS` during the
  run and end it with a core reset, so `STATUS` after `bist_done` is not
  read there. Two of its checks were never seen to fail: both links
  taking the word at different edges, and a latency below 4. The twelve
  bench runs now take 45 to 48 s on a loaded machine, over the 40 s at
  which sign-off notes that gate-level simulation and mutants slow down.
- `make reset-sim` is a zero-delay, two-state simulation; recovery and
  removal of the new reset loads are judged by sign-off's timing, not by
  the simulation.
- Branches not covered by the bench (run r18a): test mode after the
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
