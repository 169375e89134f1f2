.. ----------------------------------------------------------------------
.. r13_release_1_2.rst     release 1.2 build: area and clock tree
.. ----------------------------------------------------------------------

==============================================
Run r13: release 1.2, area and clock-tree work
==============================================

Release 1.1 (run r12c) failed the floorplan check's utilization after
repair, 0.502 against the flow's bound of 0.49. The frozen design and
outline stay as they are; this record finds where the cell area went and
recovers it at its causes. Figures are at the slow corner unless a
corner is named, and the flow's unless sign-off is named.

1. Area ledger of release 1.1
=============================

``scripts/area_ledger.py`` sorts every standard cell of a stage database
by the name its stage gave it, or else by its cell. Its output on the
databases of run r12c, count and area for every kind and stage, is in
``runs/r13_ledger_r12c.txt``, and that of run r13b in
``runs/r13_ledger_r13b.txt``.

The scan netlist holds 684,753 um2, of which 69,898 um2 are ABC's
buffers (8,979) and 12,265 um2 tie cells (1,690, 1,678 of them ``tiehi``
on the reset pins of flops without a reset). The final database holds
796,589 um2, 111,836 more. That growth goes as follows.

======================================== ========== ==================================
Stage and kind                           um2        Note
======================================== ========== ==================================
Global placement: ABC's buffers removed  -69,862    all 8,979 but 5
Global placement: its own buffers        +66,120    7,759 ``place`` buffers, 6,293 buf_1
Detailed placement: port, split, repair  +14,880    241 port, 588 split, 187 repair
Clock tree and gate clones, tree stage   +85,848    1,341 buf_16 branch buffers (60,828),
                                                    173 buf_16 root delay buffers (7,847)
Tree-stage repair and hold               +1,355     73 hold buffers
Global route repair and diodes           +12,191    594 repair buffers, 640 resized, 112 diodes
Detailed route and routed stage          +1,042     71 diodes, 39 hold buffers, 1 macro output
======================================== ========== ==================================

The clock tree is the largest item: the builder took its root buffer,
``sg13g2_buf_16``, for every branch of every gated net, so a clone gate
with 16 registers got a buf_16 root and four buf_16 leaves, and it
balanced the register tree against the gated trees with twelve buf_16
delay buffers at its root (1.3 ns). ABC's buffers never reach the
placed design. The tie cells come through unchanged.

2. Changes
==========

2.1 Tie cells
-------------

Before legalization the loads of each tie type are grouped by place, up
to the kit's fanout limit of 8, within a span of 60 um and never across
a macro, and each group shares one tie cell placed at its centre
(``flow/6_dpl.tcl``, ``share_tie_cells``). A span of 30 um left 545
cells, 60 um 346 and 100 um 298, on r12c's global placement. In run r13b the 1,678 ``tiehi`` cells became 346 and the tie cells
took 2,540 um2 instead of 12,207 (9,667 um2 less).

2.2 Synthesis buffers (trial, reverted)
---------------------------------------

Since the placer removes ABC's buffers, synthesis ran without ABC's
``buffer`` pass (commit d0376f6, trial t1): 37,850 synthesized cells
(36,160 without ties) against 46,819, global placement in 342 s against
1,115 s (synthesis 47 s against 48 s), and the same placed area
(1,442,345 um2 against 1,442,273 with macros). The placement differed,
though. Round unit 0's ``select_entry`` register drives the select of
every state multiplexer, and the logic between it and ``state[89]`` in
the west band landed further from the band: 6.82 ns of data delay at
global route in trial r13a against 6.09 ns in r12c. With the new tree
that path stayed at -0.360 ns (r13a, 3727398) and, with the trunk of
2.4, at -0.046 ns after four global-route rounds (trial cx/q2), short of
the 0.1 ns margin. The same tree on release 1.1's placement met the
margin (2.4). Synthesis buffers again (7f9f9db), so the synthesized
netlist keeps its 46,819 cells and the continuous integration its
length (section 5).

2.3 Clock tree
--------------

The tree stage was tried on r12c's detailed placement (trials a to f)
and on t1's (g to q3), three to five minutes each, before any global
route. The builder's own settings alone did not help: with
``-tree_buf sg13g2_buf_8`` it still took its buf_16 root buffer for the
branches (a), and with a buf_8 root buffer the area fell by 33,000 um2
but the mean insertion rose to 3.0 ns (b, e). Without its latency
balancing the registers spread over 1.2 ns (f): 1.54 ns for ungated
registers outside the bands, 2.09 ns in the bands, 2.11 ns for gated
registers and 2.44 ns for gated registers in the bands, whose band roots
hung at the leaves of the main tree with three levels below them.

The tree is now built in parts (``flow/7_cts.tcl``):

- Each gate drives leaf buffers of its own (buf_4, at most 8 registers,
  split by macros), through one buf_4 beside the gate where it has
  several; a gate driving two leaves 100 um apart took 0.7 ns (trial n).
- Ungated registers get leaves the same way. Those outside the bands
  hang below one register root, each band's gates and leaves below one
  branch level under the band root. The builder skips all these nets.
- The builder builds the main tree over the gates, the register root
  and the band roots with buf_8 roots and branches and buf_4 leaves,
  without its latency balancing.
- A trunk runs from the clock port to the core's centre. The register
  root and the band roots are fed from its end through buf_8 buffers
  300 um apart, and the main tree starts there too.
- Balancing: every gate and every topmost buffer of at most 64 ungated
  registers is a point. A point whose registers arrive early takes a
  chain of buf_2 buffers up to the mean that all but 5% of the registers
  reach, in three passes after one that can delay the main tree as a
  whole.

========= ============================================== ========= ====== ====== ======= =====================
Trial     Tree                                           Cell area Mean   Skew   Chain   Global route
                                                         (um2)     (ns)   (ns)   buffers
========= ============================================== ========= ====== ====== ======= =====================
r12c      release 1.1                                    782,001   2.598  0.483  291+173 +0.101 (4 rounds)
b         buf_8 root, buf_4 branches, builder balancing  748,596   3.040  0.670  425     not run
f         buf_8 root and branches, no balancing          743,819   2.130  1.200  177     not run
h         own gated leaves (t1 placement)                715,291   2.206  1.776  232     not run
i         h, a point at every gate and leaf              745,764   2.666  0.652  3,649   not run
n         own leaves and band trees, fed roots           718,078   2.220  0.693  1,060   -0.382 (4 rounds)
p, r13a   n, a buffer beside each gate                   719,410   2.239  0.543  815     -0.360 (4 rounds)
q2        p, trunk, points of at most 64 registers       718,403   2.171  0.469  743     -0.046 (4 rounds)
q3        q2, target at the latest point                 721,808   2.282  0.424  1,134   -0.177, 1 round (stopped)
q4        q2 on release 1.1's placement, shared ties     717,495   2.203  0.354  795     +0.089 (4 rounds)
========= ============================================== ========= ====== ====== ======= =====================

Cell area, mean and skew are the tree-stage figures (``7_cts_tree``,
skew over the registers of ``clk``, ``up_ready`` included, which is
clocked 0.35 ns after the mean on purpose). Trials a to f ran on r12c's
placement and h to q3 on t1's, which has 9,100 um2 fewer tie cells, so
their areas compare within each group. In q4 the four classes of
registers arrive at a mean of 2.198 to 2.210 ns (ungated and gated,
inside and outside the bands).

2.4 Sizing at global route (trial, not used)
---------------------------------------------

``repair_timing -recover_power 100`` on r12c's global-route database
resized 1,994 cells and saved 8,045 um2, but took the worst setup slack
from +0.10 ns to +0.051 ns whatever setup margin it was given (0.1 and
0.2 ns); a setup repair after it with the 0.1 ns margin reached only
+0.06 ns (7,871 um2 saved). The recovery would cost the margin that
global route closes with, so it is not in the flow.

2.5 Hold buffers
----------------

Release 1.1 ended with 120 hold buffers (1,960 um2), 73 of them from the
tree stage. Run r13b ended with 44 (719 um2): 37 from the tree stage and
7 from the routed stage; global route added none. The tree's skew at the
tree stage fell from 0.483 to 0.354 ns, which removed most of them; no
hold miss was left for a skew fix of its own.

3. Floorplan check
==================

The check's item utilization at floorplan compared each netlist's
starting utilization with 46%, which a netlist after the freeze cannot
meet on the frozen outline. Its item outline at freeze now holds the die
to the frozen 2,455.20 x 1,534.68 um with the frozen netlist's 0.460
(run r10c), and prints the current netlist's starting utilization
beside it without judging it. It passed on r12c's placed and final
databases and failed on a copy of the placed database whose die was
made 10 um wider. The pending row is gone (specification, section 8.3;
review row D6).

4. Run r13b
===========

Run r13b is ``make signoff`` on a clean checkout of commit 7f9f9db: the
synthesis and placement of release 1.1 (its synthesized netlist and
global placement are the same as r12c's), shared tie cells, and the tree
of 2.3. Its stages up to global route gave trial q4's figures exactly.

===== ========== ============================================================
Run   Commit     What and why
===== ========== ============================================================
t1    d0376f6    synthesis without ABC's buffering, to detailed placement
r13a  3727398    ``make signoff`` on a clean checkout with the first form of
                 the new tree on t1's placement; stopped in detailed
                 routing after global route left setup at -0.360 ns
r13b  7f9f9db    ``make signoff`` on a clean checkout; the release 1.2 build
===== ========== ============================================================

The stages of r13b against those of r12c are listed below (setup at the
slow corner, hold the worse of slow and fast, mean and skew over the
``clk`` registers at the slow corner, ``up_ready`` included).

=================== ======== ======== ======== ======== ====== ====== ====== ====== ======== ========
Stage               Setup    Setup    Hold     Hold     Mean   Mean   Skew   Skew   Area     Area
                    r12c     r13b     r12c     r13b     r12c   r13b   r12c   r13b   r12c     r13b
=================== ======== ======== ======== ======== ====== ====== ====== ====== ======== ========
Tree, unrepaired    -2.024   -2.001   -0.032   +0.009   2.598  2.203  0.483  0.354  782,001  717,495
Tree, repaired      -0.208   -0.170   +0.038   +0.040   2.574  2.191  0.466  0.362  783,356  718,205
Global route        +0.101   +0.089   +0.042   +0.053   2.637  2.258  0.477  0.394  795,547  728,750
Detailed route      -0.017   +0.046   -0.002   +0.027   2.582  2.104  0.371  0.355  795,934  728,979
Final               +0.171   +0.046   +0.040   +0.041   2.582  2.104  0.371  0.355  796,589  729,108
=================== ======== ======== ======== ======== ====== ====== ====== ====== ======== ========

Slack, mean and skew are in ns, area in um2.

Global route took four rounds (-2.538, +0.018, +0.097 and +0.092 ns,
+0.089 ns after the last incremental route) and left no overflow; its
congestion map, ``runs/r13b_congestion.png``, has no gcell over capacity
in the strips beside the columns or in the bands (0 of 13,248). The
routed layout is ``runs/r13b_routed.png``. The
routed stage found setup at +0.046 ns and one slew or capacitance miss,
which its first round cleared; as its setup repair acts only below zero,
it left setup there. The worst endpoint is the BIST compare of a key-bank
wrapper (``g_bank[0].upper.u_bist_port.group_fail[2]``).

The growth from the scan netlist to the final database went as follows.

======================================== ========== ==========
Stage and kind                           r12c (um2) r13b (um2)
======================================== ========== ==========
Scan netlist                             684,753    684,753
Global placement                         -3,520     -3,520
Detailed placement: tie cells            0          -9,667
Detailed placement: port, split, repair  +14,920    +14,919
Clock tree and gate clones, tree stage   +85,848    +31,010
Tree-stage repair and hold buffers       +1,355     +710
Global route: repair, resizing, diodes   +12,191    +10,545
Detailed route and routed stage          +1,042     +358
Final                                    796,589    729,108
======================================== ========== ==========

Sign-off on r13b's build (``make signoff``, commit 7f9f9db) read
SIGNOFF PASS with 29 checks passing; its record check compared the
figures with ``runs/signoff.csv`` as rewritten by the record run that ran
beside it, not with release 1.1's. Every own script passed: the
floorplan check (0 failed; utilization after repair 0.480), the routing
rule on the congestion map, scan shift through all 8 chains, BIST and
four-state simulations on the final netlist, IR drop and current density
at peak, and TM2.bR. The run took 2 h 13 min. ``signoff run --record``
on that build read SIGNOFF PASS and wrote ``runs/signoff.csv`` (commit
0010974); ``signoff run --release`` at 0010974, from the repository with
the lock compared, read SIGNOFF PASS with 30 checks passing
(``runs/r13b_release_excerpt.txt``). ``make signoff`` at 0010974 on the
same build rebuilt nothing and read SIGNOFF PASS with 29 checks passing,
its record check now against r13b's own record, and every own script
passed again, with exit 0 in 41 min (``make congestion`` had nothing to
do, as its map of the same global route had passed the rule in the first
run). ``make handoff`` wrote every view and read each back without fault.

================================== =========== =============== ===============
Figure                             Limit       r12c            r13b
================================== =========== =============== ===============
Setup, slow / typical / fast (ns)  >= 0        +0.171 / +1.386 +0.046 / +1.394
                                               / +2.049        / +2.075
Hold, worst (ns)                   >= 0        +0.040          +0.037
Clock-pin slew, typical (ps)       <= 150      63.8            143.6
Port skew (ns)                     <= 0.5      0.239           0.210
Routed skew, ``clk``, slow (ns)    none        0.371           0.355
Mean insertion, slow / typ / fast  none        2.582 / 1.627   2.104 / 1.301
(ns)                                           / 1.099         / 0.849
Worst SRAM input slew, slow (ns)   0.5952      0.5941          0.5673
Power, bounding load (mW)          none        154.0           144.9
Clock network power (mW)           none        17.9            8.9
Static IR drop, VDD / VSS          <= 1.6%     1.535% / 1.170% 1.450% / 1.113%
Peak load (mW), estimate           none        179.3           168.9
IR drop at peak, VDD / VSS (mV)    <= 24       20.84 / 16.20   19.74 / 15.23
Current density at peak            < 70% limit 0.62            0.59
Cell area (um2)                    none        796,589         729,108
================================== =========== =============== ===============

The clock-pin slew rose because the gated leaves are split by count and
not by span: ``bank_key[49]`` hangs on a buf_4 leaf (``gated_leaf_67``)
whose five registers spread over 578 um of the key band at y 890 to
936 um, the registers of one clone of the band's capture gate. The worst setup path is a
BIST compare of a key-bank wrapper, ``pattern_data[7]`` to
``group_fail[2]``, at +0.046 ns.

5. Continuous integration
=========================

``.ci/run`` ran on clean clones with an empty environment, beside other
flow runs (load average 3 to 5 for the first, stated for each):

========= ========================================= =========== ==================================
Commit    What                                      Total       Parts
========= ========================================= =========== ==================================
cb4f1a3   synthesis without ABC's buffering         9 min 11 s  global placement 327 s; signoff-ci
                                                                360 s beside the flow
7f9f9db   synthesis buffers back (release flow)     22 min 55 s global placement 1,106 s, synthesis
                                                                61 s; signoff-ci 377 s
7f9f9db   the same with the CI flow at 8 threads    24 min 16 s global placement 1,211 s (load 8 to
                                                                10), the same placement
9b3933c   after release 1.2, idle machine           24 min 45 s global placement 1,227 s, synthesis
                                                                58 s; 3 passed, 0 failed
========= ========================================= =========== ==================================

The flow through detailed placement bounds the total, and its global
placement takes 80% of that: the timing-driven placement removes ABC's
8,979 buffers and buffers the placed nets again, mostly on one core.
Synthesis itself takes about a minute with or without the buffers (48 s
in r12c); the 710 s that commit d0376f6's message gives for it is the
routed stage's time, misread from r12c's time files. The CI without ABC's buffering met the aim,
but its placement missed setup (2.2); more threads did not help, and
the CI flow stays at the pinned count of 4. CI therefore takes 23 to 25
minutes against the aim of about 20.

6. Not met or not run
=====================

- Setup at the slow corner is +0.046 ns against the release target of
  +0.1 ns (the sign-off limit is 0). The routed stage repairs setup only
  below zero. A trial on r13b's routed database (e1) with the routed
  repair aimed at 0.12 ns sized one cell up on the BIST compare path and
  reached +0.221 ns at the same hold; it is not in the release, whose
  build is r13b. A second trial (e2) also sized up the drivers of SRAM
  inputs over 0.55 ns and of register clock pins over 0.16 ns at the
  slow corner: 18 drivers and 8 hold buffers, 150 um2. Sign-off's clocks,
  electrical and slack checks on its database (``--only``; no GDS was
  written, so the layout checks did not run) read setup +0.200 ns, hold
  +0.038 ns, clock-pin slew 98.0 ps at typical and the worst SRAM input
  0.5454 ns (8.4% under its limit). That change is committed after the
  release and has not been built from a clean checkout.
- Clock-pin slew at the typical corner is 143.6 ps against the target of
  about 120 ps (limit 150 ps): gated leaves are split by count, not by
  span (section 4).
- The worst SRAM input slew at the slow corner is 0.5673 ns, 4.7% under
  its limit of 0.5952 ns, against the target of 5%. The worst macro
  output load is 62.74 fF against 64 fF.
- Mean insertion is 2.104 ns at the slow corner against the aim of about
  2.0 ns; the integration datasheet (section 3) says what holds it.
- Continuous integration takes about 23 minutes against the aim of about
  20 (section 5).
- Sizing for power at global route was tried and not used (2.4).
- The synthesized cell count stays at 46,819 (2.2).
- Two control mutants survive in r13b's sign-off run (30 of 30 and 18 of
  20 caught): the reset term of a FIFO capture-register gate enable and
  the key expander's busy flag, both also left by release 1.1.
- The first ``make signoff`` of r13b compared its record with the file
  that the record run beside it had just written, not with release
  1.1's figures; the later ``make signoff`` at the record's commit is the
  one that counts.
