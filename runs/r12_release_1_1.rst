.. ----------------------------------------------------------------------
.. r12_release_1_1.rst     release 1.1 build
.. ----------------------------------------------------------------------

==========================
Run r12: release 1.1 build
==========================

Runs r12a to r12c built the frozen design with the changes of run record
r11 and the two below. Run r12c is the release 1.1 build. Figures are
sign-off's unless the flow is named.

1. Runs
=======

===== ========== ================================================================
Run   Commit     What and why
===== ========== ================================================================
r12a  bb6e516    ``make signoff`` on a clean checkout of the end of the
                 previous work; stopped in detailed routing, since r12b
                 carries all of it and its global route had closed
r12b  9f82c54    ``make signoff`` on a clean checkout, with the late clock of
                 ``up_ready`` (2 h 26 min, own checks included)
r12c  be968ad    r12b's checkout moved to be968ad, which changes only the
                 routed stage (``flow/10_eco.tcl``) and adds its setting;
                 ``make signoff`` then rebuilt the routed stage, the antenna
                 stage, the GDS and every check, and reused stages 1 to 9,
                 whose inputs are the same files
r12d  be968ad    ``make signoff`` on a clean checkout, to confirm that a
                 build from nothing gives r12c's database
===== ========== ================================================================

The flow runs at a pinned thread count (4, and 8 for the router), and
runs repeat exactly at it: the tree stage of r12b gave the same figures
as a trial on the same placement (2.620 ns at ``up_ready`` before its
chain, 2.928 ns after), and its global route the same rounds to the
picosecond. r12c's routed stage started from r12b's detailed route with
the same first round (setup -0.017 ns, hold -0.002 ns, one capacitance
miss) before the change took effect. Run r12d, a clean checkout of
be968ad, gave the same synthesized netlist, the same reports where they
were compared (scan chains, tree stage, global route, routed stage,
antenna stage) and the same final netlist and DEF, byte for byte, as
r12c; its
parasitics differ only in the date line, and its GDS only in the time
stamps of the library and its structures. The build of r12c therefore
equals a build from nothing. r12d's sign-off run read the same as r12c's
(28 passed, the record failing against release 1.0's figures, and the
same figures line), and its floorplan check failed utilization after
repair at 0.502 as well; its other own checks had not ended when this
record was written.

==== ======== ======== ======== ========= ========= ========== ======= =========
Run  GRT WNS  GRT hold Overflow DRT marks Final WNS Final hold Electr. Cell area
==== ======== ======== ======== ========= ========= ========== ======= =========
r12a +0.095   +0.041   0        stopped   not run   not run    not run not run
r12b +0.101   +0.042   0        0         +0.171    +0.037     1 cap.  796,558
r12c (r12b's) (r12b's) (r12b's) (r12b's)  +0.171    +0.040     0       796,589
==== ======== ======== ======== ========= ========= ========== ======= =========

Global-route figures are the flow's after its repair rounds, the final
ones sign-off's worst setup at the slow corner and worst hold over all
corners and modes.

2. Changes and their reasons
============================

Late clock of ``up_ready`` (9f82c54). The last setup miss of run r11a
(-0.116 ns) was the input path from ``dn0_ready`` to ``up_ready``. The
input budget (3.6 ns of 7.142, counted from the registers' mean clock
arrival) leaves about 3 ns for ten levels of logic and a wire across the
block, and the register sat 0.19 to 0.36 ns ahead of the mean. What the
register launches has over 2.4 ns to spare (the ``up_ready`` port, the
input register's clock gate, the outstanding counters), so after the tree
its clock pin takes a chain of delay buffers up to 0.35 ns after the mean
at the slow corner (three ``sg13g2_buf_2``). Sign-off's port skew limit
of 0.5 ns binds it: routed, the pin is 0.239 ns after the mean at the slow
corner and 0.088 ns at the fast one. The path now has +1.386 ns at
typical and is not among the slow corner's worst.

A buffer beside a macro output over its capacitance limit (be968ad).
Run r12b failed only electrical, on one pin:

::

    FAIL  electrical   25 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
                 u_key_store.g_bank[0].upper.u_macro/A_DOUT[58] 67.97 fF (at most 64)

The macro output drove the D pin of ``bank_key[122]``, 217 um east of the
pin, alone. Global route had estimated the net inside its 20% margin. The
routed stage up-sizes the driver of a slew or capacitance miss, and a
macro cannot be sized, so its loads now move to an ``sg13g2_buf_4``
placed 6 um off the pin in the band that the pin faces; the round's
legalization and incremental routing take it like any other new cell.
r12c's first round added it (``buffer_macro_output``), and the second
round found no slew or capacitance miss.

3. Sign-off of run r12c
=======================

``make signoff`` on r12c read SIGNOFF FAIL with 28 checks passing and
only the record failing, since ``runs/signoff.csv`` still held release
1.0's figures:

::

    FAIL  record       11 of 17 items passed
            fail cell_area_um2: 7.9659e+05, recorded as 7.5855e+05 (within 1.52e+04)
            fail setup_slack_ns: 0.17087, recorded as -0.62043 (within 0.143)
            ...
    SIGNOFF FAIL hrc_cipher (not signed off): 28 passed; failed: record;
        not applicable: lock, frozen, rebuilt, levels, faults

The lock check reads N/A in the run folder, which has no lock beside it;
``signoff lock`` in the repository reads LOCK PASS. The project's own
checks on the same build: scan shift through 8 chains (5,001 flops, 958
cycles, no error), the BIST simulation (each planted stuck cell found,
in ``g_stream[1].u_ks_fifo.u_lower`` and
``u_key_store.g_bank[0].upper``), the four-state check on RTL and final
netlist, IR and current density at peak (VDD 20.84 mV, VSS 16.20 mV
against 24 mV; 0.62 of 70% of the LEF limit) and TM2.bR (0 violations)
pass. The floorplan check fails utilization after repair (0.502 against
0.49, section 6), and keeps utilization at floorplan and the engine
clearance of its time open.

Then ``signoff run signoff/hrc_cipher.toml --record`` on the same build
read SIGNOFF PASS (28 passed, record written, lock N/A in the run
folder) and wrote ``runs/signoff.csv``, committed as 14a5398. At that
commit, from the repository with the lock beside it and its build folder
linked to r12c's, ``signoff run signoff/hrc_cipher.toml --release`` read:

::

    PASS  lock         2 of 2 items passed
    PASS  slack        60 of 60 items passed
    PASS  electrical   28 of 28 items passed
    PASS  clocks       24 of 24 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS hrc_cipher: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its check lines are in ``r12c_release_excerpt.txt``. ``make handoff`` on
the build wrote and read back every view (6 min).

The classes of release 1.0 moved as follows.

======================= ========================== ========================== ==========================
Class                   r10c (release 1.0)         r11a                       r12c (release 1.1)
======================= ========================== ========================== ==========================
Setup, slow             -0.620 ns, 4 endpoints     -0.116 ns, 3 endpoints     +0.171 ns
Hold, worst corner      +0.016 ns                  +0.041 ns                  +0.040 ns
Clock-pin slew, typical 152.3 ps on 1 register     143.5 ps                   63.8 ps
Slew misses, slow       13                         0                          0
Capacitance misses      1                          3 (hold buffers)           0
Routing markers         0                          8 shorts, 9,741 min. area  0
IR drop, VDD            1.21%                      1.69%                      1.535%
Power                   146.4 mW                   149.0 mW                   154.0 mW
Routed skew, clk, slow  0.96 ns                    0.69 ns                    0.371 ns
======================= ========================== ========================== ==========================

Per class, the cause and the fix:

- Setup (r10c: BIST compare -0.620 ns, key-write data -0.370 ns, two
  round-unit flops). The BIST lines are registered in each wrapper and
  the compare is staged (review D6, 68bb4af), kept apart through
  synthesis (77ed19c); each part of a net that a macro separates gets its
  own buffer at placement (926dcb6); setup is closed at global route with
  a 0.1 ns margin (r12b: +0.101 ns after three rounds, from -1.442 ns), so
  the routed stage only sizes cells and repairs hold; the ``up_ready``
  register is clocked late (9f82c54). The two round-unit flops were
  repaired at global route without routed buffering.
- Clock-pin slew (r10c: 152.3 ps on a register whose branch also drove
  leaf buffers north of the top key macro). Registers on branch nets get
  leaf buffers of their own, tree buffers are cloned where a macro
  separates their loads, and each band has its own root at its mouth
  (194c3b4, a79c04b).
- Electrical (r10c: 13 slew, 1 capacitance). The key-write ``A_DIN``
  nets are split at placement (926dcb6), the BIST pattern repeaters are
  gone with D6, hold buffers of the global-route rounds are repaired in
  the next round (8d57ce7), and a macro output over its limit is
  buffered at the pin (be968ad).
- The IR drop of the new taps (r11a: 1.69%): each VSS tap sits over a
  VSS TopMetal1 strap, so no VDD TopVia2 array is lost (647daae).
- Routed stage. Its incremental global routes had no overflow in r12b
  and r12c, so no congestion report was written, and every detailed route
  of the stage ended with 0 markers; GRT-0116 and DRT-0352 did not occur.

4. Clock tree
=============

Tree-stage and routed figures of the ``clk`` registers at the slow
corner, with the insertion delay at each corner (flow reports of the tree
stage and the final database; typical means from sign-off):

===================== ============== ============== ==============
Figure                r10c           r11a           r12c
===================== ============== ============== ==============
Skew after the tree   0.54 ns        0.326 ns       0.466 ns
Skew, routed          0.96 ns        0.689 ns       0.371 ns
Mean insertion, slow  2.41 ns        2.482 ns       2.582 ns
Mean insertion, typ.  1.50 ns        1.560 ns       1.627 ns
Mean insertion, fast  0.99 ns        1.046 ns       1.099 ns
Clock-pin slew, typ.  152.3 ps       143.5 ps       63.8 ps
===================== ============== ============== ==============

The routed skew is below the tree stage's figure, whose maximum is the
``up_ready`` register after its chain (2.928 ns at the tree). The band
roots keep every tree net inside one band, so the router has no detour
around a column to take. The worst clock pin is at 63.8 ps at typical,
under the 120 ps aimed at. The tree is not shallower: the register tree
still carries twelve ``sg13g2_buf_16`` delay buffers at its root (1.3 ns
at the slow corner) to match the gated trees, and the mean insertion
grew by 0.17 ns over release 1.0. The insertion delays per corner are in
*Ochre-HRC cipher block: integration*, section 3.

5. Engine clearance
===================

The congestion map of the release build's global route (``make
congestion`` on r12b's ``8_grt.odb``, which r12c shares; picture
``r12b_congestion.png``) has no gcell over 100% anywhere (72,633 gcells):

::

    west column strip x 800 to 900 um, y 15 to 922 um: 1764 gcells, worst 100.0%,
        95th percentile 86.7%, mean 50.5%, over 100%: 0
    west column band y 134 to 268 um: 1962 gcells, worst 100.0%, over 100%: 0
    west column band y 454 to 590 um: 2071 gcells, worst 100.0%, over 100%: 0
    west column band y 722 to 858 um: 2071 gcells, worst 100.0%, over 100%: 0
    east column strip x 1554 to 1654 um, y 15 to 761 um: 1456 gcells, worst 100.0%,
        95th percentile 94.1%, mean 48.4%, over 100%: 0
    east column band y 134 to 268 um: 1962 gcells, worst 100.0%, over 100%: 0
    east column band y 508 to 643 um: 1962 gcells, worst 100.0%, over 100%: 0

No gcell overflows in the strip beside either column or in the key bands,
with 71 of 469 engine flops inside the west column's bands (r12b's
floorplan check, rule of the time). As the release work set out, the
specification's rule is therefore restated as what the map shows the
routing needs (specification, section 7.1; review row D7): the strip
beside each column stays free of cells, and no gcell of the strips and
bands may be over capacity on the router's map. ``make congestion`` now
holds the map to that rule and fails on a gcell over; on the map of run
r11a it fails (43 of 13,248 gcells over), and on r12b's it passes. The
floorplan check's engine item looks at the strips only; it fails on a
copy of r12b's placement with one engine flop moved into the west strip,
and passes on r12b's placement. The restated rule and its checks came
after the release build and did not run in it; they were run on its
databases as stated here.

6. Not done or not met
======================

- Utilization after repair: the floorplan check fails it on the final
  database (r12b: 0.502 against 0.49, cells 796,558 um2). The outline
  starts at 0.466 (the post-freeze flops of D6, a pending row) and the
  tree, the repair at placement and global route and the hold buffers add
  3.6 points; r10c added 2.9 and passed at 0.489. No attempt to reduce the
  area was made. Candidates: shared tie cells (1,678 ``tiehi`` cells, one
  per flop without reset, 12,178 um2 in r11e) and smaller tree buffers
  (the clock tree holds about 77,000 um2 of buffers in r11e).
- The tree is not shallower: the register tree still has twelve delay
  buffers at its root to match the gated trees, and the mean insertion is
  2.58 ns at the slow corner (r10c: 2.41 ns).
- The restated engine rule and its two checks were not part of the
  release build's ``make signoff`` (section 5).
