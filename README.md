# Ochre-HRC: HDCP 2.3 repeater cipher block

`hrc_cipher` is the HDCP 2.3 repeater cipher of an automotive display
serializer, in IHP SG13G2 at 140 MHz. It decrypts the upstream stream and
re-encrypts every word for two downstream links, each stream under its own
session key in AES-128 counter mode. One engine of three pipelined round units
serves the three streams round-robin; round keys sit in four 64x64 SRAM macros
and keystream in three FIFOs of two 256x64 macros each. The block is one flat
level of about 37,000 cells (31,000 before timing buffers) and ten macros, with
full scan, clock gating, memory BIST on every macro and a four-phase register
port on its own clock.

![Routed layout](runs/r04_routed.png)

The picture shows the routed layout of run r04: macro columns west and east,
the fuse-bank keep-out at the north-east corner, the engine in the middle.

**Status: not signed off.** The block reaches a GDS, but timing, routing and
the decks fail, all for causes that sit in the west key bands and the round
path. Every miss is listed in `signoff/pending` and below.

## Targets and measured results

Each figure names the run and commit that produced it; runs are described in
`runs/runs.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Stream rate (workload, steady window) | >= 8.0 bits/cycle | 10.634 | sign-off bench, ce6b3de |
| Latency, upstream word to both links | <= 5 cycles | 4 | sign-off bench, ce6b3de |
| Bench runs | 11 of 11 pass | 11 of 11 | sign-off bench, ca98ee8 |
| Line / branch coverage | >= 90% / 90% | 99.3% / 98.7% | sign-off coverage, ce6b3de |
| Mutants caught (all / control) | >= 85% / 70% | 93.3% / 85.0% | sign-off mutants, ce6b3de |
| Synthesized cells (ROUND_UNITS = 3) | nearest 31,000 of 1 to 3 units | 30,887 | sweep, e166228 |
| Utilization at floorplan | 46% | 46.1% | r02, 06e8edc |
| Outline | 1.6:1 | 2488.80 x 1553.58 um (1.602:1) | r02, 06e8edc |
| Keep-out, north-east | about 15% | 15.0% | r02, 06e8edc |
| Setup, slow corner, after placement | within 5% of the period (-0.36 ns) | -0.135 ns (wire estimate of the tech LEF) | r02, 06e8edc |
| Scan chains | 8, balanced within 5% | 8, 856 to 857 flops (0.1%), chain 0 of 88 `reg_clk` flops | r02, 06e8edc |
| Clock-domain crossings | all listed | 87 crossings, 10 of 10 items | sign-off crossings, r04, 40310bc |
| Equivalence, netlist to RTL | proved | equiv and rtl pass | sign-off, r04, 40310bc |
| Gate-level simulation | 11 runs on both netlists | 22 of 22 pass | sign-off gatesim, r04, 40310bc |
| Setup, slow corner, routed | >= 0 | -5.95 ns (fails) | sign-off slack, r04, 40310bc |
| Setup, typical corner, routed | >= 0 | -0.27 ns, one endpoint (fails) | sign-off slack, r04, 40310bc |
| Hold, all corners and modes | >= 0 | -0.38 ns (fails) | sign-off slack, r04, 40310bc |
| Clock-pin slew at typical | <= 150 ps | 693 ps (fails) | sign-off clocks, r04, 40310bc |
| Routing markers and shorts | 0 | 3,412 markers, 419 shorts (fails) | sign-off routing, r04, 40310bc |
| Antenna | 0 nets | 24 nets (fails) | sign-off antenna, r04, 40310bc |
| DRC | clean | 390 spacing markers in the key bands, 16 tap pins off grid (fails) | sign-off drc, r04, 40310bc |
| LVS | clean | 6 shorts (fails) | sign-off lvs, r04, 40310bc |
| Workload power | | 40.6 mW | sign-off power, r04, 40310bc |
| Static IR drop at workload (locked) | <= 1.6% | 0.40% (4.8 mV) | sign-off ir, r04, 40310bc |
| Peak load (1.25 x BIST, estimate) | | 170.6 mW, 142.2 mA a rail | make ir-em, r03 grid, d77b212 |
| Static IR drop at peak | <= 2% (24 mV) | 15.95 mV VDD, 15.37 mV VSS | make ir-em, r03 grid, d77b212 |
| Current density at peak | < 70% of the LEF limit | 0.40 of it (TopVia1, per cut) | make ir-em, r03 grid, d77b212 |
| TM2.bR spacing | 0 | 0 | make tm2-spacing, r03 GDS, d77b212 |
| Scan shift through all chains | every bit | 8 chains, 6,086 flops pass | make scan-sim, r04, 40310bc |
| BIST on the final netlist | pass, fault found | pass, fault found | make bist-sim, r04, 40310bc |
| No unknown control output after reset | none | scan_out[2], scan_out[4] unknown (fails) | make xcheck-sim, r04, 40310bc |

The r03 and r04 runs used two overrides of the committed settings
(`DRT_END_ITER=6`, `ANTENNA_ROUNDS=0`), as their records say. The peak-load
figures rest on an assumed activity for the workload (104 mW before the 1.25
factor, against 40.6 mW measured by the sign-off power check) and on the
macros' Liberty energy for BIST, so they are estimates.

## Open items

- The round path of the engine (about 23 logic levels) is 0.82 ns short at
  the slow corner after the clock tree with the kit's extraction RC. That is
  over 5% of the period, the specification's trigger for the shallower S-box
  (review finding R1); the placement stages read -0.135 ns only because they
  used the technology LEF's wire RC.
- The west key bands overflow in global routing (3,716) and keep 3,169 router
  violations: at three round units the third unit's round-key cache
  (1,152 flops and their gated trees) was placed in the bands. It must move
  next to the engine, or the bands must widen.
- Slew, antenna and hold repair after routing, the chain ends (two chains end
  on flops without reset), and the TopMetal2 tap pins off the 5 nm grid.
- 71 of 574 engine flops sit within 100 um of the west macro column.
- No RTL freeze is proposed while R1 is open.

## Known weaknesses

- Four mutants survive the bench (sign-off mutants on ce6b3de, within the
  bars): a stuck bit of the BIST background select in one 64x64 wrapper
  (the pattern changes on write and compare alike, so only a memory fault
  would show it), the reset term of a capture-register clock-gate enable,
  the key expander's busy flag (an expansion ends before a register read
  can follow it) and one phase condition of the BIST controller.
- Not covered by the bench: a core reset during a BIST run, a failing
  macro seen through `bist_fail` (the BIST netlist simulation covers it),
  latency under backpressure, and three of the model's known answers whose
  data numbers need longer frames than a run allows.
- Scan can read keys loaded before test mode unless the chip's test
  controller asserts both resets on entry to test (specification, section
  6.3).

## Use

Test command (what CI runs):

    make ci

It runs the reference-model tests, `signoff run signoff/hrc_cipher.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement with
the floorplan and scan check and `signoff run --early` on the placed database.

Other targets: `make synth`, `make place` (to detailed placement), `make cts`,
`make grt`, `make drt`, `make gds` (clock tree to GDS), `make dft-checks` (scan
shift, BIST and four-state simulations on a netlist), `make peak-load ir-em
tm2-spacing` (grid checks), `make signoff`.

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
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |
