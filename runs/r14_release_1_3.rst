.. ----------------------------------------------------------------------
.. r14_release_1_3.rst     release 1.3 build: revision-1 ECO
.. ----------------------------------------------------------------------

===============================================
Run r14: release 1.3, revision 1 as an ECO
===============================================

Revision 1 adds the next-frame registers and ``REVISION`` to the frozen
release 1.2 (specification, section 11). The base flow was first put
back to release 1.2 and rebuilt, then the ECO was tried on release
1.2's own database (r13b) before the release build. Figures are at the
slow corner unless a corner is named, and the flow's unless sign-off is
named.

1. Base rebuild
===============

Commit 9b3933c, made after the tag, had changed the base's routed stage
(``flow/10_eco.tcl``: sizing to a 0.12 ns setup margin, SRAM inputs and
clock pins). Commit b9b1cbf moved it back, so every flow file equals
that of 7f9f9db; the margins are now the ECO's timing step. Run r14a is
``make signoff`` on a clean checkout of b9b1cbf at the pinned thread
counts (4, routing 8). ``scripts/compare_builds.py`` compares two flow
folders:

.. code-block:: text

   $ scripts/compare_builds.py r13b/build/flow r14a/build/flow
   same      1_synth.v (byte for byte)
   same      final.v (byte for byte)
   same      final.def (byte for byte)
   same      final.gds (7164066 and 7164066 records, dates of writing ignored)
   compare_builds: PASS, 0 of 4 files differ

The same script fails on a pair that differs (release 1.2 against the
ECO trial p2: final.v and final.gds different). The 102 figures of
r14a's sign-off equal r13b's but the RTL simulation time (19.3 s
against 21.1 s), and every own script passed as in r13b. The base of
the release build r14d (a62f059) compares the same way: all four files
equal r13b's. Its stages took 61 min at the pinned thread counts
(global placement 802 s, detailed routing 1,574 s).

2. Patches and synthesis
========================

``eco/rtl.patch`` exports each stream counter's ``next_frame`` register
and adds the two stream offsets and ``REVISION`` to the register file's
read multiplexers (three files, 17 lines added). The patched RTL,
synthesized by the base's script, has 46,778 cells against the base's
46,829 (36,165 against 36,160 without buffers and ties) and the same
5,001 flops (``build/eco/reports/1_synth_count.txt``).

``eco/tb.patch`` was written from the interface document alone. It adds
the new registers to ``test=regs`` and a test ``next_frame``, which
``test=regs`` also carries out after a reset of both sides, because the
sign-off limits allow 12 bench runs and the design has 12 (a 13th run
failed the design check: ``bench/runs: 13 runs (at most 12)``). On the
revision-1 RTL all 12 runs pass; ``test=regs`` takes 5.6 s. On the
release 1.2 RTL the patched bench fails only ``test=regs``, with 20
errors, every one on ``REVISION`` or a next-frame read, and stops at its
error limit before the three last next-frame checks (those fail in
``test=next_frame`` alone, 17 errors). ``eco/model.patch`` gives the
reference model the new reads; 23 of 23 model tests pass, and its 10 new
tests fail on the release 1.2 model.

3. Layout patch trials
======================

Both trials ran the ECO stages on release 1.2's final database (run
r13b), at 8 routing threads (p1) and 4 (p2).

Trial p1 built the patch without regard to fanout: 182 cells, 347 nets
routed again, routed clean in 490 s. The flow's report then showed the
new logic over the fanout limit of 8 that sign-off applies:

.. code-block:: text

   eco_read_select_low_0/X                   8     32    -24 (VIOLATED)
   u_regfile.command_addr[7]$_DFF_P_/Q       8     10     -2 (VIOLATED)
   g_stream[0].u_stream_ctr.next_frame[32]$_DFFE_PN0P_/Q      8      9        (VIOLATED)

Each low select now drives four buffers of eight terms, and a tapped
net that the new loads push over 8 gets a buffer for them
(``limit_fanout``). Two next-frame bits already had 8 loads, so one
load each, the nearest to its flop, moved behind the buffer with the
new term. The patch became 199 cells, 364 nets.

Trial p2 then ran every stage to GDS. Its first sign-off stopped at the
netlist read, because a new cell and its output net shared one name:

.. code-block:: text

   ERROR: Cannot add cell `\eco_read_data_0' because a signal with the
   same name was already created

New nets are named ``eco_read_NAME_net`` from commit 44954c7; p2's nets
were renamed in place for the rest of the trial.

========== ======== ======= ======= ========= ======= ======= ======== ====================
Stage      Time (s) Added   Resized Moved     Nets    Setup   Hold     Note
                                              routed  (ns)    (ns)
========== ======== ======= ======= ========= ======= ======= ======== ====================
start      (r13b)   0       0       0         0       +0.046  +0.037   release 1.2
1 patch    490 (p1) 199     0       0         364     +0.046  +0.042   0 router markers
2 antenna  85       199     0       0         0       +0.046  +0.042   no violation
3 timing   520      199     18      7         35      +0.219  +0.041   115 misses, 17 sized
4 hold     358      199     18      7         0       +0.188  +0.045   no repair needed
5 fill     63       199     18      7         0       +0.188  +0.045
========== ======== ======= ======= ========= ======= ======= ======== ====================

The timing step's first round found 115 slew, capacitance and margin
misses, served by sizing up 17 drivers, 15 of them clock leaves; the
setup repair sized one more cell. Fifteen clock leaves
went from buf_4 to buf_8. Eleven resized cells kept their origin; six
clock leaves and one logic cell had no room beside them and moved by at
most 7.6 um. The second round found no miss.

Sign-off of p2 (``hrc_cipher_eco``, lock not compared in the trial
folder) passed 28 checks and failed two, as expected: ``frozen``, whose
exception list was still empty (7 placement changes, 15 clock-tree
changes), and ``record``, with no row yet. Its figures: setup +0.199 ns,
hold +0.037 ns, clock-pin slew 98.3 ps at typical, cells added 199,
removed 0, resized 18, moved 7, nets rerouted 600 (sign-off counts every
net whose wires changed), synthesized cells 46,768, power 144.9 mW, IR
drop 1.450%. The project's scripts on p2: floorplan check 0 failed
(utilization after repair 0.481), scan shift, BIST and four-state
simulations pass, IR drop at peak 19.75 mV VDD and 15.24 mV VSS, TM2.bR
0, taps 10 of 10, SRAM input slew 8.4% under its limit at slow
(0.5452 ns), 12.8% at typical, 13.5% at fast.

4. Release build r14d
=====================

Run r14d is ``make signoff`` on a clean checkout of commit a62f059. An
earlier clean run, r14c at 44954c7, built the base but stopped in the
ECO's patch stage: ``make signoff`` had made ``build/eco/logs`` before
the ECO build, so the rule that also made ``build/eco/reports`` never
ran and the router could not write its report (``ODB-0269``). Each
folder has its own rule from a62f059. Trial s3 ran the ECO part of
a62f059 at the pinned 8 routing threads on r14a's base database before
r14d reached it; r14d's ECO netlist, DEF and GDS and its patched
synthesis are the same as s3's (``scripts/compare_builds.py``), and its
change lists the same as p2's.

The ECO's stages took 17 min at 8 threads:

========== ======== ======= ======= ======= ======= ======= ========
Stage      Time (s) Added   Resized Moved   Nets    Setup   Hold
                                            routed  (ns)    (ns)
========== ======== ======= ======= ======= ======= ======= ========
synthesis  33       (46,778 cells, base 46,829)
1 patch    319      199     0       0       364     +0.046  +0.042
2 antenna  72       199     0       0       0       +0.046  +0.042
3 timing   340      199     18      7       35      +0.219  +0.041
4 hold     229      199     18      7       0       +0.188  +0.045
5 fill     52       199     18      7       0       +0.188  +0.045
GDS        6
========== ======== ======= ======= ======= ======= ======= ========

Hold stood at +0.045 ns before the hold stage, above its margin of
0.04 ns, so the stage repaired nothing and only routed again to restore
the router's patches. The base's sign-off in r14d read SIGNOFF PASS
(29 checks) with every own script passing, as in r13b.

5. Sign-off
===========

``make signoff`` in run r14d ran both configurations on its build.
``hrc_cipher`` read SIGNOFF PASS (29 checks) with every own script
passing. ``hrc_cipher_eco`` passed 29 checks and failed ``record``, which
had no row yet, so the run ended in error, as planned for a first
record. Every own script passed on the ECO database:

============================================== =========================================
Own script on the ECO database                 Result
============================================== =========================================
Floorplan and scan check                       0 failed; utilization after repair 0.481,
                                               outline at freeze, taps 10 of 10
Routing rule (specification 7.1)               0 of 13,248 gcells over 100%
Scan shift                                     8 chains, 5,001 flops, macros idle
BIST on the ECO netlist                        pass, stuck cells found in two macros
Four-state simulation                          RTL and ECO netlist pass
IR drop and current density at peak            19.75 mV VDD, 15.24 mV VSS; pass
TM2.bR                                         0
SRAM input slew                                8.4% under at slow (0.5452 ns against
                                               0.5952), 12.8% typical, 13.5% fast
============================================== =========================================

``signoff run --record`` for both configurations on that build (from
the repository, lock compared) read SIGNOFF PASS: ``hrc_cipher`` 29
passed, ``hrc_cipher_eco`` 30 passed, and commit 0d81c6c holds the
record. The sign-off figures of the ECO against the base:

================================== ============== ==============
Figure                             Base           ECO
================================== ============== ==============
Setup, slow corner                 +0.046 ns      +0.199 ns
Hold, worst corner (fast)          +0.037 ns      +0.037 ns
Clock-pin slew, typical            143.6 ps       98.3 ps
Worst SRAM input slew, slow        0.5673 ns      0.5452 ns
Synthesized cells                  46,819         46,768
Placed cells                       48,124         48,323
Cell area                          729,108 um2    731,004 um2
Power, bounding load               144.9 mW       144.9 mW
Static IR drop, VDD                1.450%         1.450%
Cells added, removed               none           199, 0
Cells resized, moved               none           18, 7
Nets rerouted (sign-off's count)   none           600
================================== ============== ==============

The frozen check passed 7 of 7 items with the exceptions of the
configuration: 7 placement changes (six clock leaves and ``_49142_``)
and 15 clock-tree changes (the resized leaves). Mutants: 29 of 30 and
18 of 20 caught; the survivors are the fuse constant's missing reset,
the reset term of a FIFO capture gate's enable and the key expander's
busy flag, none in the new logic.

6. Release runs
===============

``signoff run --release`` for both configurations and ``make signoff``
at the record's commit 0d81c6c (reusing r14d's stages, two sign-off runs
inside) were started together, with ``make eco-handoff``. Four sign-off
runs at once need more than the machine's 47 GB: the kernel killed
their yosys and Python processes for memory (``Out of memory: Killed
process ... (yosys.bin)``, and the ECO sign-off of ``make signoff``:
``Killed signoff run signoff/hrc_cipher_eco.toml -j 8``), and both
release runs failed their rtl check with ``yosys exited with -9``. The
record runs, two at a time, had run clean. All four were stopped.

``make eco-handoff`` finished: every view of the ECO database was
written and read back without fault (``handoff: views in
build/eco/handoff read back without fault``); the timing models hold 375
arcs on 246 pins at each corner, equal in func and bist, with a mean
clock-to-output of 2.267 ns slow, 1.408 ns typical and 0.925 ns fast.

The two release runs were started again, two at a time, at commit
ab363ad, whose changes after the record commit are documents only. Both
read SIGNOFF PASS with the lock and the record compared:
``hrc_cipher`` 30 passed and ``hrc_cipher_eco`` 31 passed
(``runs/r14d_release_excerpt.txt``). ``make signoff`` then ran alone at
the record's commit 0d81c6c in r14d's checkout, reusing its stages. Its
first run read SIGNOFF PASS for both but ended in error, because the
SRAM slew script found no ``build/eco/final_slow.spef``: the hand-off
sub-make had deleted both corner parasitics as intermediate files after
copying them (``rm build/eco/final_fast.spef build/eco/final_slow.spef``
in its log). Its copies in ``build/eco/handoff``, made by ``cp`` from
those files, were put back; ``flow/eco.mk`` now
keeps both files as secondary (``make -n eco-handoff`` printed the
``rm`` before the change and none after). The second run read
SIGNOFF PASS for ``hrc_cipher`` (29 checks) and
``hrc_cipher_eco`` (30 checks), every own script passed on both
databases (the congestion maps were up to date from r14d and not drawn
again), and it ended with exit 0 after 30 min. Revision 1 is
signed off, and release 1.3 is tagged ``v1.3``.

7. Not met or not checked
=========================

- The base keeps its three missed release targets (setup +0.046 ns,
  clock-pin slew 143.6 ps, SRAM input slew 4.7% under); revision 1 meets
  them on its own database.
- Mean insertion 2.103 ns against about 2.0, unchanged by the ECO.
- The ECO's hold stage found hold above its 0.04 ns margin and repaired
  nothing, so its repair path has not run in any build; the sized clock
  leaves were not split by span (the tree is frozen).
- ``test=regs`` of the patched bench stops at 20 errors on release
  1.2's RTL before its last three next-frame checks.
- CI at f2d2b57: 6 passed in 15 min 48 s beside a build (global
  placement 724 s); not measured on an idle machine.
