.. ----------------------------------------------------------------------
.. r10_extracted_rc.rst     flow estimates and views aligned with sign-off
.. ----------------------------------------------------------------------

=========================================================
Run r10: flow estimates and views aligned with sign-off
=========================================================

1. Causes
=========

Two differences between the flow and sign-off were found on run r07's
databases.

Wire capacitance. Run r07 lost 1.7 ns of setup between global route
(-0.49 ns after repair) and detailed route (-2.18 ns). The same routed
database read -0.49 ns with the global router's estimate and -2.18 ns
with the extraction, on the same path: the net of ``_66119_/Y`` carried
0.166 pF in the estimate and 0.285 pF extracted. A least-squares fit of
every routed net's extracted capacitance (the kit's rules, nominal) to
its routed length on each layer (``scripts/rc_fit.py`` on r07's final
DEF and SPEF) gives:

============ ================ ================ =================
Layer        Flow (pF/um)     Fit (pF/um)      Share of length
============ ================ ================ =================
Metal2       1.691e-4         1.625e-4         24%
Metal3       1.828e-4         1.797e-4         40%
Metal4       1.665e-4         1.703e-4         10%
Metal5       0.857e-4         1.986e-4         26%
============ ================ ================ =================

The flow had taken the platform's figures, whose Metal5 capacitance is
under half the extracted one. Long nets run mostly on Metal5, so the
estimate was short by 35% on nets of 500 to 1,000 um and by 45% on
longer ones, while nets under 50 um were within 4%. Resistance fits
0.44 ohm/um on every layer, as the flow had, and 20 ohm a via, where the
flow had 2.

Timing views. On identical parasitics the flow read setup 164 ps worse
than sign-off (r07 final: -1.487 against -1.323 ns), cell by cell along
the path. Loading one corner alone gave the same -1.487 ns, so the
corners were not the cause. Sign-off reads the standard-cell Liberty of
OpenROAD-flow-scripts' ihp-sg13g2 platform (revision 0.1.3); the flow
read the kit's copy (revision 0.1.4), whose input capacitance ranges give
up to 13% more pin load. With the platform's Liberty, the flow's session
reads -1.323 ns on r07's final database, equal to sign-off.

2. Fixes
========

- ``set_corner_rc`` takes the fitted capacitance of each layer, the fitted
  figure over all layers for the placement estimate, and 20 ohm a via
  (commit c88a01b).
- Clock gate clones are split wherever a macro separates their registers
  before they are split by count (c88a01b): r07's clone that served the
  FIFO 1 and FIFO 2 bands gave 231 ps of clock slew at typical.
- The flow reads the standard-cell Liberty that sign-off reads, for
  synthesis as well (commits 1e71800 and 0d3123d).
- The routed repair runs two rounds, the second against the extraction of
  the first, since the repair estimates the nets it adds as wire-load
  nets (r07: 157 slew misses found, 234 left) (1e71800).
- The electrical repair at global route keeps 20% slew and load margins,
  now that the estimate follows the extraction (1e71800).

3. Runs
=======

Three runs from clean checkouts, each ``make signoff`` from synthesis,
on the RTL of commit 3fa684b:

- r10a: the scripts of commit 8516ee8 (r07's flow), as the reference;
- r10b: commit c88a01b, the fitted wire capacitance and the clone split;
- r10c: commit 0d3123d, which adds sign-off's Liberty, two routed repair
  rounds and repair margins at global route. This is the release run.

A first start of r10c on commit 1e71800 stopped in global placement with
RSZ-0169: the platform's SRAM Liberty writes the output load limit as
the string "6.4e-14", which OpenROAD reads as 0 pF. Commit 0d3123d reads
the kit's SRAM views again, which differ from the platform's only there.

r10a and r10b were stopped after their GDS, and only the sign-off
command's slack, clocks and electrical checks ran on them (``--only``).

Stage figures of the flow, setup at the slow corner, hold at the fast
corner, skew of the ``clk`` registers at the slow corner; the global-route
row is after the repair there. The r10a figures before detailed routing
rest on the platform's Metal5 capacitance and read too well.

========================== ============ ============ ============
Stage                      r10a         r10b         r10c
========================== ============ ============ ============
Detailed placement, setup  +0.030       -0.108       +0.006
Tree, setup / hold         -0.201 /     -0.204 /     -0.063 /
                           +0.040       +0.031       +0.041
Tree, skew                 0.402        0.395        0.535
Global route, initial      -0.813       -2.765       -1.642
Global route, repaired     -0.529       -0.879       -0.638
Detailed route             -1.268       -0.642       -0.388
Routed repair              -1.144       -1.085       -0.621
========================== ============ ============ ============

With the platform's capacitance (r10a) setup fell 0.74 ns from global
to detailed route; with the fitted one (r10b) it rose by 0.24 ns, so the
repair at global route now works on the figures that the routed block
shows.

The single routed repair round of r10a and r10b made r10b worse
(-0.642 to -1.085 ns): its electrical repair added ``fanout20357``, a
``sg13g2_buf_1`` that it estimated as a wire-load net and that drives
0.308 pF once routed. In r10c the first round took setup from -0.388 to
-0.980 ns by the extraction, although the repair's own estimate read
-0.026 ns, and the second round, against that extraction, brought it back
to -0.621 ns, with hold at the fast corner from -0.017 to +0.016 ns and
electrical misses from 16 to 11. The routed repair therefore still costs
setup: its estimate of the nets it adds or reroutes is not the
extraction's. Repair at global route, where the estimate now follows the
extraction, is where setup is won (r10c: -0.638 ns there, -0.388 ns
routed).

Sign-off's slack, clocks and electrical checks:

============================= ============== ============== ==============
Check                         r10a           r10b           r10c
============================= ============== ============== ==============
Setup, slow corner            -1.021 ns, 6   -0.968 ns, 35  -0.620 ns, 4
Hold, worst                   +0.065 ns      +0.018 ns      +0.016 ns
Clock-pin slew, typical       766 ps, 10     met            152.3 ps, 1
Slew / capacitance pins, slow 241 / 19       68 / 6         13 / 1
============================= ============== ============== ==============

The worst setup path of all three runs is the BIST compare of a FIFO or
key-bank wrapper (``bist_pattern`` to ``bist_fail``), no longer the round
units. The four failing endpoints of r10c are that compare (-0.620 ns), a
key-write data input of a key macro behind ``wire19671``, a
``sg13g2_buf_1`` that drives 0.42 pF (-0.370 ns), and two round-unit
state flops (-0.025 and -0.022 ns). The flow's own final figures for r10c (setup -0.621 ns,
hold +0.016 ns at the fast corner) lie within 1 ps of sign-off's, against
164 ps in r07.

4. Congestion and the engine clearance
======================================

``make congestion`` routes the global-route database of r10c again with
the stage's settings and writes the router's heat map
(``runs/r10c_congestion.png``: each gcell's usage against its capacity,
worst layer, 0 to 100%, magenta over):

::

  gcells 72633, over 100%: 3, worst 102.9%
  west column strip x 800 to 900 um, y 15 to 922 um: 1764 gcells, worst 91.2%,
      95th percentile 83.3%, mean 49.9%, over 100%: 0
  east column strip x 1554 to 1654 um, y 15 to 761 um: 1456 gcells, worst 100.0%,
      95th percentile 94.1%, mean 49.6%, over 100%: 0

The 100 um strip beside the west column is free of overflow, but the
three gcells over capacity lie in key band A at its mouth (x 749 to
756 um, y 785 to 835 um), where engine cells sit among the band's
registers, and the key bands are the most crowded area of the block (85
to 100%). The map therefore does not show the column and its bands free
of the engine's congestion, and the specification's 100 um figure is
kept; the engine clearance stays open. r10b's map gave the same picture
(eight gcells over, in key band B at x 684 to 720 um; strip worst 94.1%).

5. Sign-off of the release run
==============================

``make signoff`` on a clean checkout of commit 0d3123d (run r10c) rebuilt
every result from synthesis. The sign-off command's verdict was SIGNOFF
FAIL: 25 checks passed, slack, clocks and electrical were open under
their pending rows, and the record check failed only because
``runs/signoff.csv`` still held r07's figures (setup -1.323 ns recorded,
-0.620 ns measured). The project's own checks on the final database all
passed but the floorplan check's engine clearance, which is open:

::

  SCAN SHIFT PASS: 8 chains, 4786 flops, 10 macros idle
  BIST PASS: ten macros tested, stuck cell in g_stream[1].u_ks_fifo.u_lower.u_macro found
  XCHECK PASS: RTL, final
  VDD IR drop: worst 15.69 mV (1.31%) ... limit 24.0 mV: PASS
  VSS IR drop: worst 15.53 mV (1.29%) ... limit 24.0 mV: PASS
  TopMetal2 spacing (TM2.bR): RESULT: PASS (0 violations)
  OPEN  engine clear of the west column    95 of 465 engine flops within 100 um or inside the column
  check_floorplan: 0 failed

``signoff run signoff/hrc_cipher.toml --record`` on the same build wrote
``runs/signoff.csv`` (SIGNOFF OPEN; the record check does not judge a
recording run). Both runs' figures agree: setup -0.620 ns, hold +0.016
ns, power 146.4 mW at the bounding load, IR drop 1.21%, port skew
0.42 ns, clock-pin slew 152.3 ps.

``make handoff`` wrote every view from the final database and read each
back without fault; the timing models hold 375 arcs on 246 pins at every
corner, equal in the functional and BIST modes, with a mean clock-to-output
of 2.335 ns slow, 1.462 ns typical and 0.968 ns fast.

``signoff run signoff/hrc_cipher.toml --release`` then ran on the same
build at commit a94f87c (release 1.0: 0d3123d and the new pending rows
and record), with the release bars, under which an open item fails:

::

  PASS  record       17 of 17 items passed, 0 s
  FAIL  slack        58 of 60 items passed
  FAIL  clocks       21 of 24 items passed
  FAIL  electrical   10 of 28 items passed
  SIGNOFF FAIL hrc_cipher (not signed off): 26 passed; failed: slack, clocks,
  electrical; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable there because a clean checkout outside
the project's folder has no locked limits beside it to compare; the copy
of the lock in ``signoff/`` is what every run reads. The block is not
signed off, and release 1.0 goes on from this database with the misses
listed in ``signoff/pending``.

6. What is left
===============

- Setup: the BIST compare of the key-bank wrappers needs partial compare
  results registered near their bits, an RTL change that needs a review
  first. The key-write data input and the round-unit flops miss by the
  routed repair's single-strength repeaters and by 25 ps.
- The routed repair still costs setup in its first round, because it
  estimates the nets it adds or reroutes without the extraction. Buffering
  less there (sizing only) and more at global route, where the estimate now
  follows the extraction, is the next step.
- The register tree's branches mix flops of several west bands (one clock
  pin 2.3 ps over the slew limit at typical).
- The engine clearance stays open; the congestion map does not support a
  smaller figure.
- The incremental global routes of the global-route and routed-repair
  stages write their congestion reports to a file with a garbled name in
  the working folder, so those reports are lost.

7. Trial after r10c: a sizing-only routed repair
================================================

To test the next step of section 6, the routed repair was run on r10c's
routed database (``9_drt.odb`` and its extraction) from a scratch copy of
``10_eco.tcl`` with no electrical repair and ``repair_timing -setup
-skip_buffering``; hold repair stayed as it is. The repair itself read
-0.031 ns by its estimate (22 cells up-sized, 11 pin swaps) and added 63
cells, nearly all hold buffers. It did not reach a routed result:

- the incremental global route ended with GRT-0116 (congestion), since
  ``10_eco.tcl`` calls it without ``-allow_congestion``;
- with ``-allow_congestion`` added, the detailed router refused the
  congested guides (DRT-0352).

So the trial says nothing yet about setup; it shows that the routed
repair stage stops whenever its changes leave one gcell over capacity,
which r10c's own repair happened not to do. The flow was not changed.
