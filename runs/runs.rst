.. ----------------------------------------------------------------------
.. runs.rst     table of implementation runs
.. ----------------------------------------------------------------------

=====================
Ochre-HRC: run table
=====================

Every run that decided something is listed below, with the stage it
reached. Timing is at the slow corner (1.08 V, 125 C) in mission mode,
with scan flops, clock gates, 0.2 ns setup uncertainty and 5% derates.
Hold is at the fast corner. Before the clock tree the clocks are ideal,
so hold figures there are not meaningful. Area is standard-cell area
without fill.

===== ============ ============= ============ ========= ========= =========== ========== ========= ==============
Run   Commit       Stage reached ROUND_UNITS  WNS (ns)  TNS (ns)  Hold (ns)   Overflow   DRC count Cell area (um2)
===== ============ ============= ============ ========= ========= =========== ========== ========= ==============
r01   before e166  placement     2            -0.371    -3.341    not timed   0          not run   not recorded
r02   06e8edc      placement     3            -0.135    -0.411    not timed   0          not run   707,298
r03a  d77b212*     clock tree    3            -0.82     -220      +0.033      not run    not run   not recorded
r03b  d77b212*     global route  3            -3.70     -673      -0.106      3,716      not run   not recorded
r03c  d77b212*     GDS           3            -6.59     -528      -0.452      3,716      3,171     not recorded
r04a  40310bc*     clock tree    3            -0.821    -219.8    +0.033      not run    not run   not recorded
r04b  40310bc*     global route  3            -3.804    -638.4    -0.061      3,716      not run   not recorded
r04c  40310bc*     GDS           3            -6.118    -423.7    -0.452      3,716      3,169     not recorded
r05a  d39b0dc*     placement     2            -0.698    -37.24    not timed   0          not run   751,486
r05b  c40b165      placement     2            -0.009    -0.009    not timed   0          not run   672,402
r05c  7b1dfb3      clock tree    2            -0.106    -0.442    +0.034      not run    not run   732,183
r05d  7b1dfb3      global route  2            -1.881    -110.6    -0.029      194        not run   737,303
r05e  7b1dfb3      routed        2            -3.813    -182.1    -0.230      194        174       not recorded
r05f  dc5a24b      GDS after ECO 2            -1.762    -34.74    -0.033      194        304       744,728
r06   7b1dfb3*     global route  2            -0.850    -47.15    +0.008      1,162      not run   741,106
r07b  b6dd7b2      placement     2            +0.061    0         not timed   not run    not run   663,976
r07c  b6dd7b2      clock tree    2            -0.260    -2.879    +0.035      not run    not run   736,336
r07d  b6dd7b2      global route  2            -0.492    -19.21    -0.004      0          not run   744,392
r07e  b6dd7b2      routed        2            -2.175    -104.2    -0.290      0          0         not recorded
r07f  b6dd7b2      GDS after ECO 2            -1.487    -15.92    +0.025      0          0         748,467
r07g  7506c92      GDS, antenna  2            -1.487    -15.92    +0.025      0          0         748,484
r08a  3fa684b*     global route  2            -1.013    -19.15    -0.171      0          not run   760,049
r08b  3fa684b*     routed        2            -3.265    -125.5    -0.509      0          0         not recorded
r09a  3fa684b*     global route  2            -1.224    -31.41    -0.098      190        not run   not recorded
r09b  3fa684b*     global route  2            -1.356    -29.15    -0.173      4          not run   not recorded
r10a  8516ee8      GDS after ECO 2            -1.144    -9.590    -0.006      5          0         750,712
r10b  c88a01b      GDS after ECO 2            -1.085    -30.85    +0.000      3          0         764,579
r10c  0d3123d      GDS, release  2            -0.621    -1.121    +0.016      0          0         758,552
r11a  68bb4af      GDS           2            -0.078    -0.149    +0.041      58         80        773,901
r11b  68bb4af*     GDS           2            -0.260    -1.764    +0.042      74         48        not recorded
r11c  d7803a6*     global route  2            -0.219    -1.255    +0.040      110        not run   not recorded
r11d  8012eee*     routed        2            -0.346    -0.839    +0.004      0          0         773,604
r11e  77ed19c      global route  2            -0.315    -0.315    +0.041      0          not run   not recorded
r12a  bb6e516      global route  2            +0.095    0.000     +0.041      0          not run   not recorded
r12b  9f82c54      GDS           2            +0.171    0.000     +0.037      0          0         796,558
r12c  be968ad*     GDS, release  2            +0.171    0.000     +0.040      0          0         796,589
r12d  be968ad      GDS           2            +0.171    0.000     +0.040      0          0         796,589
t1    d0376f6      placement     2            -0.119    -0.119    not timed   not run    not run   687,028
r13a  3727398      global route  2            -0.365    -0.938    +0.041      3          not run   735,545
q2    72cf099*     global route  2            -0.046    -0.046    +0.041      1          not run   733,693
q4    72cf099*     global route  2            +0.089    0.000     +0.053      0          not run   728,750
r13b  7f9f9db      GDS, release  2            +0.046    0.000     +0.037      0          0         729,108
r14a  b9b1cbf      GDS, base     2            +0.046    0.000     +0.037      0          0         729,108
p1    1496188*     ECO routed    2            +0.219    0.000     +0.040      0          0         not recorded
p2    1496188*     ECO GDS       2            +0.199    0.000     +0.037      0          0         731,004
r14c  44954c7      ECO patch     2            not run   not run   not run     not run    not run   not recorded
s3    a62f059*     ECO GDS       2            +0.199    0.000     +0.037      0          0         731,004
r14d  a62f059      GDS, release  2            +0.199    0.000     +0.037      0          0         731,004
r15r  05d8f9c      ECO GDS       2            not timed not timed not timed   0          not run   not recorded
r15a  0c695cc      GDS           2            +0.125    0.000     +0.041      0          0         734,896
a1    75b526f*     antenna stage 2            +0.124    0.000     +0.045      not run    0         734,930
r15a  9710edb      GDS, release  2            +0.123    0.000     +0.045      0          0         734,930
r15d  9710edb      GDS           2            +0.123    0.000     +0.045      0          0         734,930
r16a  f3bd713      GDS           2            -0.023    -0.023    +0.041      0          0         731,994
r16a  7019202      GDS           2            +0.151    0.000     +0.041      0          0         732,021
r16a  92c5ac9      GDS, release  2            +0.151    0.000     +0.041      0          0         732,021
r18a  37dabc7      GDS, release  2            +0.114    0.000     +0.037      0          0         740,028
===== ============ ============= ============ ========= ========= =========== ========== ========= ==============

An asterisk marks a run whose scripts differ from the named commit (the
record says how). Rows r11c and r11e give the global-route figures and
r11d those of the detailed route; r11c was stopped in detailed routing,
and r11d and r11e stopped before their sign-off. Row r12a gives the
flow's global-route figures (stopped in detailed routing); rows r12b and
r12c give sign-off's setup and hold. Run r12c is r12b's checkout moved to
commit be968ad, which changed only the routed stage; ``make signoff``
rebuilt that stage and everything after it. Run r12d, a clean checkout
of be968ad, produced r12c's layout exactly, and its sign-off run gave
r12c's figures (run record r12). Runs t1 to r13b are described in run
record r13: t1 synthesized without ABC's buffering; q2 ran the tree
scripts of 72cf099 on t1's placement and q4 on release 1.1's global
placement, each from the tree stage to global route; r13a and r13b are
clean checkouts, r13b the release 1.2 build with sign-off's setup and
hold. Run r01 was made on the working tree before commit e166228, before the
stream counters existed, so its cell count is not comparable.

Records:

- r01 and r02: *Runs r01 and r02: first placed timing, unit count*
- r03: *Run r03: first pass to a GDS*
- r04: *Run r04: second pass to a GDS and sign-off*
- r05 and r06: *Run r05: table S-box at two round units, to GDS*
- r07 to r09: *Run r07: routing kept off the macros, to GDS*
- r10: *Run r10: flow estimates and views aligned with sign-off*
- r11: *Run r11: runs toward release 1.1*
- r12: *Run r12: release 1.1 build*
- r13: *Run r13: release 1.2, area and clock-tree work*
- r14: *Run r14: release 1.3, revision 1 as an ECO*
- r15: *Run r15: release 1.4, revision 2 from the RTL*
- r16: *Run r16: revision 3 from the RTL*
- r17: *Run r17: testbench at three round units* (testbench runs only,
  no layout, so no row in the table)
- r18: *Run r18: revision 4 from the RTL*

The file ``signoff.csv`` holds the main figures of run r18a, the release
1.6 build, for ``hrc_cipher`` and those of run r14d for
``hrc_cipher_eco``, as the sign-off command writes them (``signoff run
... --record``), against which its record check compares later runs.

Runs r10a to r10c ran ``make signoff`` from clean checkouts on the RTL of
commit 3fa684b; their rows give the flow's final figures, and the overflow
column the global router's total overflow before the repair at that stage.
From r10b on, the flow's wire capacitance is fitted to the extraction, and
from r10c on it reads sign-off's standard-cell Liberty, so that its final
setup lies within 1 ps of sign-off's.

From r03 on, timing is with the kit's extraction rules (OpenRCX) and
propagated clocks; r01 and r02 used the wire estimate of the technology
LEF with ideal clocks, which reads about 2.9 ns more optimistic on the
same placement.

Runs r14a to r14d are described in run record r14. Run r14a rebuilt the
base with ``make signoff`` and gave r13b's layout and figures; the
rows p1 to r14d give the revision-1 ECO, built on a base database: p1
and p2 on r13b's, at 8 and 4 routing threads, p1 with the scripts of
1496188 before their fanout buffers and p2 with those of 1496188, its
new nets renamed in place before sign-off; s3 on r14a's, in a trial folder; r14c stopped
in the ECO's patch stage; and r14d, ``make signoff`` on a clean checkout,
is the release 1.3 build. Their setup and hold are sign-off's but those
of p1, which are the flow's.

Runs r15r to r15d are described in run record r15. Run r15r rebuilt
release 1.3 (``make eco-gds`` on a clean checkout of the v1.3 tag) for
the tests that must fail on it. Run r15a is ``make final signoff`` on a
clean checkout of 0c695cc, revision 2's RTL; its first row gives the
flow's routed-repair figures, whose last stage left one antenna net and
one engine cell in a column's clearance. Trial a1 ran 75b526f's last
stage on r15a's routed database in a trial folder. r15a's checkout then
moved to 9710edb, where ``make final`` rebuilt the last stage and the
GDS; that row gives sign-off's setup and hold and is the release 1.4
build. Run r15d is ``make final signoff`` on a clean checkout of
9710edb; its netlist, DEF and GDS equal r15a's, so its row repeats
r15a's figures, and its sign-off was stopped.

Run r16a is described in run record r16. It is ``make final signoff``
on a clean checkout of f3bd713, revision 3's RTL; its first row gives
sign-off's setup and hold, with one endpoint under 0. Its checkout then
moved to 7019202, where ``make final`` rebuilt the routed repair, the
last stage and the GDS. That row gives the flow's figures, and its
record run was stopped when sign-off found an open on a new clock net.
At 92c5ac9 ``make final`` rebuilt the last stage and the GDS, equal to a
trial of the same stage on r16a's repair database in a trial folder.
That row gives sign-off's setup and hold and is the release 1.5 build.

Run r18a is described in run record r18. It is ``make final`` on a
clean checkout of 37dabc7, revision 4's RTL, with the flow of release
1.5. Its row gives sign-off's setup and hold, and it is the release 1.6
build.
