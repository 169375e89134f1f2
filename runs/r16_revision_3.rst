.. ----------------------------------------------------------------------
.. r16_revision_3.rst     revision 3 build from the RTL, release 1.5
.. ----------------------------------------------------------------------

=================================
Run r16: revision 3 from the RTL
=================================

Revision 2 (release 1.4) broke two rules of *Ochre-HRC cipher block:
interface*. A frame start accepted at the third rising edge of ``clk``
after ``bist_en`` rises left with only the running stream applied
(``dn0`` = 0), because a waiting stream could not start in the cycle of
the disable (sections 7.1, 7.4 and 10, step 2). When ``test_mode`` fell
while ``fuse_ack`` was still high, the fuse loader asked for the next
word instead of word 0 (section 4). Revision 3 mends both in the RTL
(commit f3bd713, specification, section 11.2) without a new flop, and
``REVISION`` reads 3.

1. Tests that fail on release 1.4
=================================

Both tests are new phases of the bench (commit 14e51cc). On release
1.4's RTL (tag v1.4) ``test=bist`` fails with ``BIST stop edge trial E3:
word 0 accepted at E3 sent as dn0 00000000 dn1 00000000, expected dn0
49e4f7de dn1 00000000`` (outcomes by edge ``RRXPPP``), and
``test=testmode`` fails with ``fuse load after test mode at word 0
requested words 1 2 3, expected 0 1 2 3``, and likewise after words 1
and 2. On revision 3's RTL all 12 runs pass (16 of 16 bench items,
outcomes ``RRRPPP``). Scratch runs at ``ROUND_UNITS`` 1 and 3 gave the
same. ``signoff run --only lock,design,bench,coverage,mutants`` at
14e51cc passed 5 of 5 checks, with the three survivors of release 1.4.

2. Run r16a
===========

Run r16a is ``make final signoff`` on a clean checkout of f3bd713.

============== ======== ========== ========== ===============================
Stage          Time (s) Setup (ns) Hold (ns)  Note
============== ======== ========== ========== ===============================
global route   899      -0.004     +0.041     r15a: +0.101
detailed route 2,378    -0.057     +0.018     0 markers
last stage     not read +0.035     +0.041     48,268 cells, 731,994 um2
============== ======== ========== ========== ===============================

Sign-off read SIGNOFF FAIL, 26 checks passed, with slack, goals and
record failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.023139 ns (at least 0), dn0_ready to up_ready$_DFF_PN0_/D;
        1 of 11735 endpoints miss, by 0.02314 ns in all
   fail setup_slack_ns: -0.023139 (at least 0.1)
   fail excepted_endpoints: 10572, recorded as 10588 (within 0.02)

The record fails because the record still holds release 1.4's figures.
Equivalence, gate-level simulation, DRC, LVS, antenna, IR and the
floorplan check passed. The own scripts after the floorplan check were
not read in full before the session ended.

3. Cause and fix
================

The only endpoint under the margin is ``up_ready``, fed from
``dn0_ready`` (3.6 ns input budget). The tree builder puts its clock
0.35 ns after the mean, but after routing it stood only 0.116 ns after
it (2.300 against 2.184 ns at the slow corner), and the routed repair,
which only sizes cells, raised the path from -0.057 to +0.035 ns in the
flow's timing. Sign-off's mean arrival, the reference of the port
budgets, came 0.058 ns later than the flow's, hence -0.023 ns there.

The last stage now lengthens the chain on the routed database (commit
7019202). It reads the routed repair's extraction, and a late register
whose setup slack at D is under 0.25 ns takes more delay stages at its
clock pin, as long as the paths that it launches keep 0.12 ns. The
register's own inputs are then timed with the new nets unrouted, and
each one under the 0.04 ns hold margin takes buffers. The first version
extracted inside the last stage. The detailed router then stopped on
the rewritten wires (``DRT-1010 Unsupported non-orthogonal wire`` at
off-grid macro pins), so the routed repair now writes its extraction
under its own name. The second version checked hold at D only, and left
the scan input of ``up_ready`` at +0.001 ns at the fast corner. The
third version (commit 7019202) was built in r16a's checkout, and the
record run on that build found an open that the flow's own reports did
not show:

.. code-block:: text

   fail opens: 1 of 48854 signal nets open: clock_late_routed_1_net (up_ready$_DFF_PN0_/CLK on Metal1
        at 1292.598 799.725 um does not reach clock_late_routed_1/X)

The buffers had been added before the incremental global route started,
and that net got no wire. The run was stopped. The fourth version
(commit 92c5ac9) starts the incremental route first and fails if a net
of a new buffer has no wire after detailed routing, a check that fails
on 7019202's database. On r16a's repair database, in a trial folder:

.. code-block:: text

   late clock up_ready$_DFF_PN0_ after routing: setup 0.035 ns at D, launch 1.435 ns, hold 0.092 ns, 2 stages wanted, 2 added
   late clock up_ready$_DFF_PN0_/SCD: 1 hold buffers, hold 0.049 ns, setup 6.183 ns
   late clock up_ready$_DFF_PN0_ at the end: setup 0.230 ns at D, launch 1.218 ns, hold 0.052 ns

================================ ============ ============
Flow figure, last stage          r16a         trial
================================ ============ ============
``up_ready``/D setup, slow       +0.035 ns    +0.230 ns
Worst setup, slow                +0.035 ns    +0.151 ns
Worst hold, fast                 +0.041 ns    +0.041 ns
``up_ready`` clock, slow, max    2.54 ns      2.76 ns
Routing markers, antenna nets    0, 0         0, 0
================================ ============ ============

4. Sign-off of the release build
================================

``make final`` at 92c5ac9 in r16a's checkout rebuilt the last stage and
the GDS (5 min 55 s), with a netlist, DEF and GDS equal to the trial's
(the DEF compared with ``cmp``). The runs on that build, in order:

* ``signoff run --record`` from the repository, lock compared: SIGNOFF
  PASS, 29 checks, goals 7 of 7. The record is commit 66a6e27.
* ``signoff run --release`` from the repository at 66a6e27, lock and
  record compared: SIGNOFF PASS, 30 checks
  (``runs/r16a_release_excerpt.txt``).
* ``make signoff`` at 66a6e27 in r16a's checkout, which reused the
  build's stages: SIGNOFF PASS, 29 checks, with every own script
  passing, exit 0 (37 min 18 s). The own scripts gave: floorplan check
  0 failed, routing rule 0 of 13,248 gcells over capacity, scan shift,
  BIST, four-state and reset simulations passing, IR drop at peak
  19.48 mV VDD and 15.09 mV VSS, TopMetal2 spacing 0 violations, SRAM
  input slew 8.3% under at slow. Its lock check is N/A, because the
  build's checkout has no lock folder beside it. The record and release
  runs compared the lock. The congestion map is that of r16a's global
  route; it was not mapped again after the last stage.
* ``make handoff`` at 66a6e27: every view written and read back without
  fault (4 min 48 s), mean clock-to-output 2.309 ns slow, 1.438 ns
  typical and 0.947 ns fast, against 2.287, 1.429 and 0.947 ns in run
  r15a. The BIST model equals the functional one at every corner (375
  arcs on 246 pins).

The figures of the build, from the record run and the own scripts:

================================== =============== ===============
Figure                             r15a (1.4)      r16a (1.5)
================================== =============== ===============
Setup, slow                        +0.123 ns       +0.151 ns
Hold, fast                         +0.045 ns       +0.041 ns
Port skew, slow                    0.354 ns        0.489 ns
``clk`` skew, slow                 0.487 ns        0.615 ns
Clock-pin slew, typical            98.1 ps         97.3 ps
Worst SRAM input slew, slow        7.2% under      8.3% under
Cells placed                       48,526          48,271
Cell area                          734,930 um2     732,021 um2
Power, bounding load               145.3 mW        145.2 mW
Static IR drop, VDD                1.454%          1.453%
Static IR drop at peak, VDD        19.55 mV        19.48 mV
================================== =============== ===============

The port skew is that of ``up_ready``, now 0.011 ns under the 0.5 ns
limit, and it sets the routed ``clk`` skew as well. The worst setup path
at the slow corner is no longer the one to ``up_ready`` but one to a
round-unit state register. At the typical and fast corners the path from
``dn0_ready`` to ``up_ready`` is still the worst (+1.323 and +1.973 ns).

Continuous integration (``.ci/run`` on a clean clone of 5723927, with
an empty environment and no other run on the machine) passed 3 of 3
steps in 17 min 26 s, with global placement at 856 s.
