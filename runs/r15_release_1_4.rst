.. ----------------------------------------------------------------------
.. r15_release_1_4.rst     release 1.4 build: revision 2 from the RTL
.. ----------------------------------------------------------------------

==============================================
Run r15: release 1.4, revision 2 from the RTL
==============================================

Release 1.3 (revision 1) broke three rules of *Ochre-HRC cipher block:
interface*: the fuse loader moved ``fuse_addr`` at the capture edge
while ``fuse_ack`` was still high (section 4, rule 1); a BIST run that
started as a held frame start was released could send that word with
only some streams applied (sections 7.3, 7.4 and 9); and the AES round
registers and the core's copies of the register command kept their
values through the core reset (section 2.2). Revision 2 mends all three
(specification, section 11.2). Figures are at the slow corner unless a
corner is named, and the flow's unless sign-off is named.

1. ECO or new run
=================

The core reset had to reach 305 flops whose reset pins release 1.3's
layout ties high (256 round-register flops and 49 command copies,
counted in the synthesized netlist of the v1.3 tag), with a buffer tree
of its own and recovery and removal timing, beside the logic changes
of the first two items. That is a new reset network rather than a
patch, so revision 2 is built by the flow from its RTL. The patches of
``eco/`` were applied to ``rtl/``, ``tb/``, ``model/`` and ``tests/``
(commit c512e5e), so the sources start as revision 1. The ECO's make
file, stages, patches and sign-off configuration stay in the tree
outside the build and CI, and run at tag ``v1.3`` (05d8f9c). The routed
stage takes back the margins that revision 1 ran as its ECO timing step
(setup 0.12 ns, SRAM inputs 0.55 ns and register clock pins 0.16 ns at
the slow corner).

2. Tests that fail on release 1.3
=================================

Release 1.3 was rebuilt on this machine for the comparison: run r15r is
``make eco-gds`` on a clean checkout of 05d8f9c (1 h 56 min), whose
``build/eco/final.odb`` is release 1.3's final database. Its RTL is
05d8f9c's with ``eco/*.patch`` applied.

Each test was written from the interface document and fails on
release 1.3:

* Fuse address (bench, every run). The bench's fuse bank keeps
  ``fuse_ack`` high for three cycles after it sees ``fuse_req`` low and
  checks that ``fuse_addr`` holds from the rise of ``fuse_req`` until
  the loader samples ``fuse_ack`` low after its capture. On release
  1.3's RTL every one of the 12 runs fails it, for example
  ``fuse_addr changed from 0 to 1 before fuse_ack was low after the
  capture at 139000``.
* BIST across a held frame start (``test=bist``). Forty trials raise
  ``bist_en`` one cycle later each, at a random phase, from 6 cycles
  before a held frame start is accepted to 2 cycles after its release.
  On release 1.3 ten trials send neither legal outcome (``A`` every
  stream applied, ``N`` none, ``X`` neither):

  .. code-block:: text

     release 1.3  NNNNNNNNNNNNNNNNNNNNNNNXXXXXXXXXXAAAAAAA
     revision 2   NNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNAAAAAA

  A failing trial reads, for example, ``dn0 00000000 dn1 00000000``
  where both links must carry the word with every stream or none.
* Reset before scan (``make reset-sim``, final netlist). After a
  keyed stream with traffic (case A) and after a ``KEY0`` write caught
  by the resets (case B), the test-entry reset is applied and every
  chain is shifted out. On release 1.3's final netlist:

  .. code-block:: text

     not in reset during the test-entry reset: 305 flops
       u_engine.g_unit[0].round_unit.loop_block          128 of 128
       u_engine.g_unit[0].round_unit.state               128 of 128
       u_regfile.command_addr                             16 of 16
       u_regfile.command_wdata                            30 of 30
       u_regfile.command_we, request_enable, request_load  3
     case A: differ from the reset state: 136 flops
     case B: differ from the reset state: 160 flops, 26 of 49 command copies

  On revision 2's final netlist both cases pass with 0 flops differing.
* ``REVISION`` reads 1 on release 1.3 against 2.

On revision 2 the bench passes all 12 runs; the sweep adds 158 us of
simulated time to ``test=bist`` (4.5% of the bench).

3. Run r15a and its two faults
==============================

Run r15a is ``make final signoff`` on a clean checkout of 0c695cc, the
revision-2 RTL, at the pinned thread counts (4, routing 8), beside
other runs. Synthesis gives 46,439 cells (36,110 without buffers and
ties, 5,002 flops: one more than revision 1, the fuse loader's capture
flag; 305 fewer tie cells).

============== ======== ========== ========== ========== ===============================
Stage          Time (s) Setup (ns) Hold (ns)  Overflow   Note
============== ======== ========== ========== ========== ===============================
placement      1,196    +0.074     not timed  not run    release 1.2: -0.053
global route   646      +0.101     +0.040     0          utilization 0.485
detailed route 2,904    +0.017     +0.019     not run    0 markers
routed repair  1,045    +0.125     +0.041     not run    28 drivers sized, 21 cells added
============== ======== ========== ========== ========== ===============================

The last stage then ended with one net over the antenna rule.

Its sign-off (0c695cc's bench, which still expected ``REVISION`` 1) and
its own scripts found two faults of the layout:

* Antenna: ``_05077_ on Metal2 at _72287_/A2 (ratio 375.70, at most
  200.00)``. The net runs 515 um on Metal2 from its inverter to the
  gate, and each diode round of the last stage added one diode (six on
  the net in all), none of which protected the gate's Metal2. The last
  stage now puts a buffer (buf_8, input gate 2.6 times a one-drive
  logic input) beside each gate that its diode rounds leave over the
  rule (75b526f). Trial a1 (t1 in that commit's message) on r15a's
  routed database: one gate buffered, 0 nets over the rule, 0 markers,
  setup +0.124 ns.
* Floorplan: ``engine clear of the west strip: 1 of 466 engine flops
  within 100 um of the column``. The tree builder's clone
  ``u_engine.loop_gate.u_cell_clone_17`` stood 3.3 um past the west
  column's edge at the mouth of a band, where only the macro halo, and
  no macro, keeps cells out. The last stage now moves such a cell to
  the nearest free sites against the column edge inside its band, with
  every other cell locked, and routes its nets again (9710edb). The
  first two versions of that step failed as they should: a blockage over
  the halo covered 111 cells that stand there legally (DPL-0033,
  3aa85b8), and the legalizer alone put the cell back (070a799).

Every other own script passed on r15a's first database: routing rule 0
of 13,248 gcells over 100%, scan shift (8 chains, 5,002 flops), BIST,
four-state simulation, IR drop at peak 19.55 mV VDD and 15.19 mV VSS,
TM2.bR 0, and SRAM inputs 7.2% under their limit at slow (0.5523 ns).

The checkout then moved to 9710edb, and ``make final`` rebuilt only the
last stage and the GDS (the flow files of the earlier stages are
unchanged). The last stage moved the clone to (782.40, 782.46) um,
buffered ``_72287_/A2`` and ended with 0 nets over the antenna rule:
setup +0.123 ns, hold +0.045 ns (fast), 48,526 cells, 734,930 um2,
utilization 0.485 in the flow's report and 0.482 in the floorplan
check.

4. Sign-off
===========

Three sign-off runs read r15a's build at its final database, with the
stages of 9710edb:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Run
     - Commit
     - Verdict
   * - ``signoff run --record``, from the repository, lock compared
     - 9710edb
     - SIGNOFF PASS, 29 checks; the record check wrote 15 figures
       (record commit 80a911e)
   * - ``signoff run --release``, from the repository, lock and record
       compared
     - 80a911e
     - SIGNOFF PASS, 30 checks (``runs/r15a_release_excerpt.txt``)
   * - ``make signoff`` in the build's checkout, which reused every stage
     - 80a911e
     - SIGNOFF PASS, 29 checks (the lock is not compared outside the repository); every own script passed; exit 0 in 41 min 46 s

The main figures, with release 1.3 (run r14d, the ECO's database):

================================== ============ ============== ==============
Figure                             Limit        r14d (ECO)     r15a
================================== ============ ============== ==============
Setup, slow corner                 >= 0 (0.1)   +0.199 ns      +0.123 ns
Hold, fast corner                  >= 0         +0.037 ns      +0.045 ns
Recovery, slow corner              >= 0         not recorded   +2.414 ns
Removal, fast corner               >= 0         not recorded   +0.447 ns
Clock-pin slew, typical            <= 150 (120) 98.3 ps        98.1 ps
Port skew, slow corner             <= 0.5 ns    0.211 ns       0.354 ns
SRAM input slew, slow              0.5952 ns    0.5452 ns      0.5523 ns
Key macro output load, slow        64 fF        62.74 fF       62.44 fF
Synthesized cells (sign-off)       none         46,768         46,429
Cell area                          none         731,004 um2    734,930 um2
Power, bounding load               none         144.9 mW       145.3 mW
Static IR drop, VDD                <= 1.6%      1.450%         1.454%
Coverage, lines and branches       >= 90%       99.8%, 99.2%   99.8%, 99.2%
Mutants, all and control           85%, 70%     29/30, 18/20   29/30, 18/20
================================== ============ ============== ==============

The worst recovery path is the core reset's release at a round
register, 2.414 ns at the slow corner, so the 305 new reset loads are
timed with margin. Setup stops at the routed stage's margin of
0.12 ns, where revision 1's timing step had reached 0.199 ns on release
1.2's layout; the worst path is again the BIST compare of a key-bank
wrapper. The port skew is that of ``up_ready``, which is clocked late
on purpose.

The project's own scripts on the final database, run on the build
before the record and again by ``make signoff``:

============================================== =========================================
Own script                                     Result
============================================== =========================================
Floorplan and scan check                       0 failed; utilization after repair 0.482,
                                               engine clearance 0 of 466 at each column,
                                               taps 10 of 10, chains 88 and 7 x 702
Routing rule (specification 7.1)               0 of 13,248 gcells over 100%
Scan shift                                     8 chains, 5,002 flops, macros idle
BIST on the final netlist                      pass, stuck cells found in two macros
Four-state simulation                          RTL and final netlist pass
Reset before scan                              cases A and B, 0 of 5,002 flops differ
IR drop and current density at peak            19.55 mV VDD, 15.19 mV VSS; 0.59 (TopVia2)
TM2.bR                                         0
SRAM input slew                                7.2% under at slow (0.5523 ns against
                                               0.5952), 23.3% typical, 24.1% fast
Hand-off views                                 every view read back; mean clock-to-output
                                               2.287, 1.429 and 0.947 ns
============================================== =========================================

5. Clean rebuild
================

Run r15d is ``make final signoff`` on a clean checkout of 9710edb at
the pinned thread counts. Its flow stages give r15a's database exactly:

.. code-block:: text

   $ scripts/compare_builds.py r15a/build/flow r15d/build/flow
   same      1_synth.v (byte for byte)
   same      final.v (byte for byte)
   same      final.def (byte for byte)
   same      final.gds (7181461 and 7181461 records, dates of writing ignored)
   compare_builds: PASS, 0 of 4 files differ

Its sign-off was stopped after the comparison, because its checkout
holds the record of release 1.3's base, against which the record check
would fail. Continuous integration (``.ci/run`` on a clean clone of
80a911e with an empty environment) passed 3 of 3 steps in 17 min 42 s,
beside r15d's flow and r15a's ``make signoff`` (global placement 835 s),
and at 017b55a on an idle machine in 23 min 20 s (global placement
1,142 s).

6. Not checked or not met
=========================

* The routing rule's map is that of r15a's global route, which the last
  stage does not change; it was not drawn again on the final database.
* The BIST sweep runs at ``ROUND_UNITS`` 2 only; the bench cannot
  override the parameter.
* ``make reset-sim`` is zero-delay and two-state; the reset's recovery
  and removal are judged by sign-off's timing.
* Branch coverage misses the fuse loader's branch for ``test_mode``
  while ``fuse_ack`` is high after a capture.
* The mutants that survive are those of release 1.3 (the fuse constant
  words' reset, a FIFO capture gate's reset term, the key expander's
  busy flag).
* Mean insertion is 2.140 ns against about 2.0, and the routed ``clk``
  skew 0.487 ns (release 1.2: 0.355 ns).
