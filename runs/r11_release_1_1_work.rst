.. ----------------------------------------------------------------------
.. r11_release_1_1_work.rst     runs toward release 1.1
.. ----------------------------------------------------------------------

=================================
Run r11: runs toward release 1.1
=================================

Runs r11a to r11e carry the changes for release 1.1 on the frozen design:
the BIST port registers and staged compare (review D6), supply taps
reachable from the die edge, setup closed at global route with a routed
stage that only sizes cells and repairs hold, nets split where a macro
separates their loads, and a clock tree with its own branch for each band.
Each run was built from a clean checkout of the commit named in the run
table; an asterisk marks a run whose routed repair script was the later
one of commit 7e377f4. Release 1.1 has not been built.

1. Changes and their reasons
============================

The changes are listed below with the release 1.0 (r10c) figure that each
one answers.

=========================== ============================================ ========== =========================================
Class                       Change                                       Commit     Reason in r10c
=========================== ============================================ ========== =========================================
BIST compare                every BIST line registered in the wrapper,   68bb4af    -0.620 ns, worst endpoint
                            one mismatch flag per 16 bits
BIST registers              kept apart through synthesis                 77ed19c    merged in r11a (see section 3)
Key-write data              a buffer for each part of a net that a       926dcb6    -0.370 ns and 3.72 ns of slew
                            macro separates, before placement repair                on ``A_DIN[1]``
Setup at global route       repair over all endpoints with a 0.1 ns      53b049a    -0.638 ns after repair at global route
                            margin, up to three rounds
Routed repair               sizing, hold and driver up-sizing only;      53b049a    -0.980 ns after the first routed round
                            unchanged cells locked                       61e5912
Antennas at global route    diodes and jumpers ahead of the timing       d7803a6    r11b: -0.274 to -0.611 ns
                            rounds
Clock tree                  trunk buffers 400 um apart, clones of tree   194c3b4    152.3 ps clock-pin slew, 0.96 ns
                            buffers split by macros, own leaves for      a79c04b    routed skew
                            branch registers (clock nets left out of     4b7072b
                            the net split), a root at each band mouth
Key-band placement          soft blockage over the last 200 um of each   8012eee    r11a: 58 gcells over capacity
                            key band at its mouth
Electrical at global route  repair again after the timing rounds         21ee2d0    r11a: hold buffers on 0.36 pF
Router patches              a last detailed route when no antenna        7e377f4    r11a: 9,741 minimum-area markers
                            round follows the last extraction
Supply taps                 TopMetal2 stub from each tap to the die      7355bc8    VSS taps behind the VDD strap
                            edge, VSS stubs through gaps in the VDD      647daae    (second: r11a VDD drop 1.69%)
                            strap, gaps clear of VDD TopMetal1
Congestion reports          names kept in session variables              53b049a    a file named by the byte 0x05
=========================== ============================================ ========== =========================================

The congestion reports of the incremental routes were lost because the
global router keeps the pointer to its report's file name, not a copy
(``GlobalRouter::setCongestionReportFile`` stores the ``const char*``),
and the string belonged to the argument of an earlier call. Each name is
now held in a session variable and handed to the router before its route.
In r11a the routed repair's report was written under its own name and no
stray file appeared in the working folder.

2. Runs
=======

The runs and what each one added are listed below.

===== ========== ================================================================
Run   Commit     Content
===== ========== ================================================================
r11a  68bb4af    BIST pipeline, taps, global-route closure, sizing-only routed
                 repair, net split by macros, clock tree split
r11b  68bb4af*   r11a's placement with band roots in the clock tree; stopped at
                 the start of sign-off
r11c  d7803a6*   clock nets left out of the net split, band roots, antennas
                 ahead of the timing rounds
r11d  8012eee*   soft blockages over the key band mouths, electrical repair
                 after the timing rounds
r11e  77ed19c    BIST port registers kept apart through synthesis
===== ========== ================================================================

Stage figures at the slow corner are listed below (setup WNS in ns, skew
of the ``clk`` registers in ns).

===== ======== ======== ========== ========== ========= ========= ======== =========
Run   Placed   Tree     Global     Global     Detailed  Final     Skew     Skew
               setup    initial    repaired   route               tree     routed
===== ======== ======== ========== ========== ========= ========= ======== =========
r10c  +0.006   -0.063   -1.642     -0.638     -0.388    -0.621    0.535    0.962
r11a  -0.144   -0.223   -1.894     -0.221     -0.136    -0.078    0.326    0.689
r11b  -0.144   -0.060   -6.119     -0.611     -0.674    (stopped) 0.365    0.378
r11c  -0.144   -0.246   -1.425     -0.219     (stopped) (stopped) 0.530    (stopped)
r11d  -0.300   -0.447   -2.909     -0.814     -0.346    (running) 0.395    0.401
r11e  -0.042   -0.208   -4.527     -0.315     (running) (running) 0.326    (running)
===== ======== ======== ========== ========== ========= ========= ======== =========

Global route overflow before repair was 0 in r10c, 58 in r11a, 74 in
r11b, 110 in r11c, and 0 in r11d and r11e, which have the soft blockages
over the key band mouths. The initial global-route figures of r11b, r11d
and r11e come before any repair at that stage and include long nets that
its electrical repair then buffers. Run r11c was stopped in detailed
routing to free its cores; r11d and r11e were still routing when this
record was written.

The electrical repair that commit 21ee2d0 put after the timing rounds
cost setup in both runs that had it: r11d went from -0.180 ns after its
rounds to -0.814 ns (18 buffers on 16 nets, then an incremental route),
and r11e from +0.058 ns to -0.315 ns. Commit 8d57ce7 moves that repair to
the start of each round after the first, ahead of the round's timing
repair, and ends the rounds only with setup over the margin, hold met and
no slew or capacitance miss. The stage run again on r11d's tree database
with it ended at -0.180 ns with no electrical miss, in four rounds
(-1.803, -0.246, -0.180, -0.187 ns at their starts). The worst endpoint
there is the input path to ``up_ready``.

3. Sign-off of run r11a
=======================

``make signoff`` on r11a read SIGNOFF FAIL: 20 checks pass; rtl, routing,
ir, drc, lvs, clocks and record fail; slack and electrical are open. The
lines are:

::

    FAIL  clocks       24 of 25 items passed
            fail pending/*: nothing fails under the pending row hrc_cipher:clocks: remove the row
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.11571 ns, dn0_ready to up_ready$_DFF_PN0_/D;
                       3 of 11402 endpoints miss, by 0.1867 ns in all
    OPEN  electrical   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst hold18313/X 355.9 fF (at most 300)
    FAIL  routing      rules/Min_Area/Metal2: 6859; Metal3: 1986; Metal4: 896; Short/Metal4: 50; shorts: 8
    FAIL  drc          M2.d: 39217, M3.d: 9383, M4.d: 3830 (minimum area); M2.b: 6
    FAIL  lvs          1 shorts: VDD with VSS with key_write_data[106]
    FAIL  rtl          349 of 4937 registers' next states differ from the RTL;
                       198 registers of the RTL have no partner
    FAIL  ir           drop/VDD: 1.6876 % (at most 1.6), 20.3 mV at u_key_store.g_bank[1].lower.u_macro

The classes of release 1.0 moved as follows.

======================= ========================== ==========================
Class                   r10c                       r11a
======================= ========================== ==========================
Setup, slow             -0.620 ns, 4 endpoints     -0.116 ns, 3 endpoints
Clock-pin slew, typical 152.3 ps on 1 register     met (row to be removed)
Slew misses, slow       13                         0
Capacitance misses      1                          3 (hold buffers)
Routing markers         0                          8 shorts, 9,741 min. area
IR drop, VDD            1.21%                      1.69%
Power                   146.4 mW                   149.0 mW
Engine flops within     95 of 465                  64 of 462
100 um of the column
======================= ========================== ==========================

The BIST compare and the key-write data inputs no longer appear among the
misses. The remaining setup misses are the input path from ``dn0_ready``
to ``up_ready`` (an input budget of 3.6 ns with ten levels of logic) and
two round-unit flops.

Five causes were found on r11a, each with its fix:

- Merged registers. The BIST port registers of the ten wrappers have equal
  inputs, and Yosys's ``opt_merge`` merged each set into one flop (4,843
  flops). The controller's lines were then long again, and the rtl check
  found no partners. ``opt_merge`` merges only cell types that it knows,
  so the flops now carry a type of their own through synthesis (5,001
  flops, 158 more; commit 77ed19c; run r11e).
- Dropped patches. Extraction drops the router's patches from every wire,
  and no antenna round routed after the last repair round, so the final
  database had none: all minimum-area markers of routing and DRC. The
  routed repair now routes once more in that case (7e377f4; runs r11c to
  r11e).
- Congestion in key band A. About 300 round-unit cells sat at x 670 to 730
  um in the band, 58 gcells overflowed, and the detailed route kept 20
  shorts on Metal4 over the key macro's edge, which gave the routing,
  DRC and LVS shorts. A soft blockage over the last 200 um of each key band
  left r11d's global route without overflow (8012eee).
- Hold buffers on long nets. Three capacitance misses were hold buffers
  of the global-route rounds, which delay cells cannot size. The
  electrical repair runs again after the rounds (21ee2d0).
- Tap gaps. The VSS stubs cut the outermost VDD strap beside each VDD tap
  and removed three TopVia2 arrays, so each VDD tap feeds its strap on one
  side only. The mean VDD drop rose from 11.0 to 16.8 mV and the worst to
  20.3 mV (1.69% against the locked 1.6%); VSS stayed at 1.19%. Each VSS
  tap now sits over a VSS TopMetal1 strap 33 to 77 um east of its VDD
  tap, where the gap holds no VDD TopMetal1 strap, so no VDD TopVia2 array
  is lost and each VDD tap feeds its strap on both sides (647daae). On
  r11a's floorplan both nets stay connected, every tap is reachable and
  TM2.bR is clean; the drop is not measured until a routed run.

Own checks on r11a: scan shift through 8 chains (4,843 flops) and the
four-state check pass, and the BIST simulation finds its stuck cell. The
floorplan check fails on utilization after repair (0.494 against 0.49)
and keeps engine clearance open (64 of 462 flops).

4. Clock tree
=============

The register tree at 200 um between trunk buffers put a second,
single-load buffer on each long trunk segment. At 400 um, with tree
buffers cloned wherever a macro separates their loads and leaf buffers
for registers hung on branch nets, the tree-stage skew on r10c's
placement fell from 0.542 to 0.315 ns and the mean insertion from 2.358
to 2.169 ns, and the worst clock-pin slew by estimate from 98 to 45 ps at
typical. Run r11a's clock pins passed sign-off's slew limit at every
corner.

The routed skew grew over the tree stage's figure because 24 nets of the
register tree linked buffers in different bands: the builder drew them
across the macros, and the router took them around the column (r10c:
0.30 ns of the 0.42 ns growth at the late end, with routed lengths up to
six times the pins' half-perimeter). The extracted capacitance per
micron of clock nets matched the estimate (median 0.198 against
0.200 pF/mm); no clock cell changed in the routed stages, and no net had a
non-default rule. With a root buffer at each band's mouth, r11b's routed
skew was 0.378 ns against 0.365 ns at its tree stage, where r11a without
band roots went from 0.326 to 0.689 ns.

Pictures: ``r11a_routed.png`` (``make final`` on r11a, drawn by
``scripts/gds_image.py``), and ``r11a_congestion.png`` and
``r11d_congestion.png`` (``make congestion``, drawn by
``scripts/congestion_map.py``), in this folder.

5. Not done or not checked
==========================

- Release 1.1 was not built: no run has passed sign-off. Run r11e, with
  every fix above except the tap gaps, was still running when this record
  was written.
- The IR drop with the new tap placement of 647daae is not measured; no
  run has been routed with it (section 3).
- Engine clearance stays open, and the specification's 100 um figure is
  kept until the release run's map decides it. The congestion map of
  r11a puts 36 gcells over capacity in key band A and 7 in key band B
  (worst 114.7%; both 100 um strips stay at or under 100%), and r11c's
  global route had 110 gcells over before repair. The map of r11d, with
  the soft blockages, has no gcell over 100% in either strip or in any
  band (worst 100.0%), with 39 of 468 engine flops within 100 um of the
  west column (r10c: 95 of 465). Its detailed route ended with no marker
  (r11a: 20), with setup -0.346 ns at the BIST group flags of two wrappers,
  fed by the merged pattern register that r11e no longer has, and three
  slew misses on one FIFO macro's BIST data inputs from the same merged
  register. Its first sizing-only routed round took setup to -0.160 ns by
  extraction with no slew or capacitance miss left and hold +0.038 ns,
  neither GRT-0116 nor DRT-0352 met. Run r11e's detailed route also ended
  with no marker; its extraction was not yet read.
- Clock-pin slew met sign-off's 150 ps in r11a (143.5 ps at typical), but
  not the margin of about 120 ps aimed at. Mean insertion of the ``clk``
  registers was 2.482, 1.560 and 1.046 ns at slow, typical and fast (r10c:
  2.411, 1.503, 0.993); the tree is not yet shallower.
- Own IR check at the BIST peak on r11a: VDD 22.71 mV (1.89%), VSS 15.58
  mV, both under 24 mV; r10c had 15.69 and 15.53 mV. TM2.bR passes.
- The input path from ``dn0_ready`` to ``up_ready`` misses setup in r11a
  by 0.116 ns; no change was made for it.
- The insertion delay per corner of the release is not yet in the
  integration datasheet.
