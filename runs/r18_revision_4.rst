.. ----------------------------------------------------------------------
.. r18_revision_4.rst     revision 4 build from the RTL, release 1.6
.. ----------------------------------------------------------------------

=================================
Run r18: revision 4 from the RTL
=================================

Revision 3 (release 1.5) took one word's stream states from two moments
in one case. An early frame start accepted in the cycle after a
``CTRL`` write had cleared the enable of the only running stream was
held for that stream, whose registered state was still running, while
``STATUS[3]`` was set from the enable, already clear. The word left one
edge later than latency 4 and ``STATUS`` read 0x00000001, an outcome
that neither order of the write and the word gives (*Ochre-HRC cipher
block: interface*, sections 7.3 and 9). No output word was wrong.

The regfile now sets ``STATUS[3]`` for every stream whose registered
state is not disabled (commit 37dabc7), so the hold, the recovering set
and the flag follow one moment in the cycle of a register disable, a
register enable and a BIST stop. Taking the flag from the enable gated
by the BIST stop would not do, because in the cycle of a stop the
registered state is still running. ``REVISION`` reads 4 (specification,
section 11.2).

1. Test that fails on release 1.5
=================================

``test=align`` has a new phase (commit 3666424). Each stream in turn
runs alone on frames of 8 words, a ``CTRL`` write of 0 is made, and a
frame start, two words and an early frame start are offered 0 to 12
``clk`` cycles after ``reg_req`` rises. After each trial the bench reads
``GSTATUS`` and ``STATUS``, and requires ``STATUS[3]`` set exactly when
the early frame start was presented later than 4 edges after it was
accepted. The same trial runs with ``bist_en`` raised instead, with the
early frame start accepted at the third, fourth and fifth edge after
the rise.

On release 1.5's ``rtl/hrc_regfile.sv`` the register sweep fails at
delays 1 and 2 of every stream, 6 errors in all. The first:

.. code-block:: text

   BENCH FAIL: register disable sweep, stream 0, delay 1, reg_req after edge 7640,
     reg_ack after edge 7652: early frame start accepted at edge 7645 (reg_req+5),
     presented at edge 7650, held, STATUS 00000001, expected 00000009

The BIST sweep passes on release 1.5 and on revision 4. On revision 4
the outcomes are as below (H held, U not held, streams 0, 1 and 2).

============== ============================================= ============
ROUND_UNITS    Register sweep, delays 0 to 12                BIST, E3-E5
============== ============================================= ============
2              HHHUUUUUUUUUU HHHUUUUUUUUUU HHHUUUUUUUUUU     HUU HUU HUU
3              HHUUUUUUUUUUU HHUUUUUUUUUUU HHHUUUUUUUUUU     HUU HUU HUU
============== ============================================= ============

``signoff run --only lock,design,bench,coverage,mutants`` at 3666424
passed 5 of 5 checks, and ``make bench-units`` (``ROUND_UNITS`` 3) 12
of 12 runs. The bench's twelve runs now take 45 to 48 s in all on the
loaded machine, where sign-off notes that over 40 s slows gate-level
simulation and mutants. The mutants were drawn again from the changed
RTL and 30 of 30 and 18 of 20 were caught.

2. Run r18a
===========

Run r18a is ``make final`` on a clean checkout of 37dabc7, at 4
threads and 8 routing threads (5,019 s). The flow is unchanged since
release 1.5, and the late clock and clearance steps of the last stage
found nothing to do.

============== ======== ========== ========== ===============================
Stage          Time (s) Setup (ns) Hold (ns)  Note
============== ======== ========== ========== ===============================
clock tree     187      -0.021     +0.042     35 hold buffers
global route   834      +0.051     +0.042     overflow 0
detailed route 2,181    +0.027     -0.135     0 markers; key bank 1 at slow
routed repair  665      +0.162     +0.037     51 hold buffers, 3 diodes
last stage     91       +0.130     +0.037     49,182 cells, 740,028 um2
============== ======== ========== ========== ===============================

The hold misses after detailed routing were at the inputs of key bank
1's macros. Their clock buffer ``macro_clock_4_0`` is fed by the delay
buffer ``clock_delay_692`` (sg13g2_buf_2), which drives 1,043 um of wire
to it and to another delay buffer. The tree stage put the bank's macro
clock at 1.689 ns at the slow corner, global routing at 2.295 ns and
the last stage at 2.350 ns, 0.20 ns after the mean. The latest ``clk``
pins are the BIST address registers of the key banks (3.018 ns), so the
routed ``clk`` skew is 1.008 ns, against 0.615 ns in run r16a. No limit
applies to it, and the routed repair's hold buffers closed every miss.

3. Sign-off
===========

The runs on r18a's build, in order:

* ``signoff run --record`` from the repository at 3666424, whose
  changes after 37dabc7 are the testbench and documents, lock compared:
  SIGNOFF PASS, 29 checks, goals 7 of 7. The record is commit 0eaaf40.
* ``make signoff`` in r18a's checkout moved to 3666424, which reused
  the build's stages: SIGNOFF FAIL with 28 checks passed and the record
  failed, because that commit still held release 1.5's record. Every own
  script passed (48 min in all): floorplan check 0 failed, routing rule
  0 of 13,248 gcells over capacity, scan shift, BIST, four-state and
  reset simulations passing, IR drop at peak 19.43 mV VDD and 15.20 mV
  VSS, TopMetal2 spacing 0 violations, SRAM input slew 9.9% under at
  slow, and ``make bench-units`` 12 of 12 runs. The congestion map is
  that of r18a's global route, not mapped again after the last stage.
* ``signoff run --release`` from the repository at 0eaaf40, lock and
  record compared: SIGNOFF PASS, 30 checks
  (``runs/r18a_release_excerpt.txt``).
* ``make signoff`` in r18a's checkout moved to 0eaaf40, which reused
  the build's stages: SIGNOFF PASS, 29 checks, with every own script
  passing as above, exit 0 (45 min 28 s). Its lock check is N/A,
  because the build's checkout has no lock folder beside it. The record
  and release runs compared the lock.
* ``make handoff`` in r18a's checkout at 0eaaf40: every view written
  and read back without fault (5 min 43 s), mean clock-to-output 2.302
  ns slow, 1.433 ns typical and 0.946 ns fast, against 2.309, 1.438 and
  0.947 ns in run r16a. The BIST model equals the functional one at
  every corner (375 arcs on 246 pins). The 251 pins of the layout are
  those of release 1.5, compared shape by shape with release 1.5's
  floorplan and grid stages rebuilt from tag ``v1.5``.

The figures of the build, from the record run and the own scripts:

================================== =============== ===============
Figure                             r16a (1.5)      r18a (1.6)
================================== =============== ===============
Setup, slow                        +0.151 ns       +0.114 ns
Hold, fast                         +0.041 ns       +0.037 ns
Port skew, slow                    0.489 ns        0.320 ns
Mean insertion, ``clk``, slow      2.136 ns        2.149 ns
Clock-pin slew, typical            97.3 ps         98.1 ps
Worst SRAM input slew, slow        8.3% under      9.9% under
Worst macro output load            61.96 fF        61.39 fF
Synthesized cells (sign-off)       46,511          46,611
Cells placed                       48,271          49,182
Cell area                          732,021 um2     740,028 um2
Utilization after repair           0.481           0.483
Power, bounding load               145.2 mW        145.1 mW
Static IR drop, VDD                1.453%          1.453%
Static IR drop at peak, VDD        19.48 mV        19.43 mV
================================== =============== ===============

The worst setup path at the slow corner runs from ``dn0_ready`` to a
clock-gate clone of the ``dn0`` skid buffer, where the flow read
+0.130 ns, so the flow and sign-off still differ by about 0.02 ns on
port paths. ``up_ready`` is clocked 0.320 ns after the mean, and its
setup at D kept 0.415 ns in the flow, so the last stage added no stage
to its clock.

4. Continuous integration
=========================

``.ci/run`` on a clean clone of 0987f8c, with an empty environment and
no other run on the machine, passed 4 of 4 steps in 1,101 s (18 min 21
s), with global placement at 917 s. ``signoff-ci`` passed design, bench,
coverage and mutants, with the two control survivors above (its lock
check is N/A in a clone without the lock folder beside it), and
``make bench-units`` passed 12 of 12 runs at ``ROUND_UNITS`` 3.
