.. ----------------------------------------------------------------------
.. r07_macro_obstructions.rst     routing kept off the macros, to GDS
.. ----------------------------------------------------------------------

=====================================================
Run r07: routing kept off the macros, to GDS
=====================================================

1. Cause
========

Run r05 left 177 router markers and 23 shorts, five Metal4 DRC markers
and one LVS short, all over the top key macro. The macro's abstract
explains why. Metal1 and Metal3 are obstructed over the whole macro.
Metal2 and Metal4 carry obstructions between the supply pins
(``VDD!``, ``VSS!``, ``VDDARRAY!``), which run upright on Metal4 every
5.62 um and are 2.81 um wide, so the gaps are 0.26 um and no legal
track is left. The global router counted the obstructions but not the
supply pins as blocked, and with 10 congestion passes it left nets
crossing the macro with 0 capacity and 1 of demand in each tile:

::

  violation type: Vertical congestion
        srcs: net:clknet_4_2__leaf_u_key_store.g_bank\[0\].upper.capture_clk ...
        comment: capacity:0 usage:1 overflow:1
        bbox = (511.2000, 856.8000) - (518.4000, 864.0000) on Layer -

The detailed router then ran those nets over the supply pins. Two more
causes put nets there. The tree builder's obstruction handling took
each macro pair and its band for one obstruction, so it moved the
bands' tree buffers north of the top macro (``clkbuf_2_2__f_..._clk``
at y = 929.88 um for registers at y = 737 um). And the placer takes the
macros for no obstacle, so it puts cells on both sides of the top macro
that share nets (key-write data flops north of it drive the macros'
``A_DIN`` pins in the band below).

2. Fixes
========

Commit b6dd7b2 made these changes:

- The power-grid stage obstructs Metal1 to Metal4 over every macro,
  leaving a 1 um strip open on Metal2 along the pin edge.
- Global routing takes 50 congestion passes instead of 10.
- The tree is built without the builder's obstruction handling, and
  each capture clock gate whose registers spread over 150 um is cloned,
  one clone per 16 registers placed among them (179 clones).
- Setup is repaired at global route on the routed estimate, where the
  detours first show.
- ``bist_en`` is left free in the flow's constraints, so the port gets a
  buffer.

The RTL is that of commit 05378d3 (issue history read from the delay
stages, for the rtl check). Each idea was judged at global route on the
tree database of run r05 first:

============================================ =========== ============== ============
Trial on the r05 databases                   GRT passes  Overflow       Metal4 part
============================================ =========== ============== ============
r05 as routed                                10          194            108
Obstructions only (tree database)            10          168            104
Obstructions only (tree database)            60          45             0
Obstructions, gate clones, plain tree build  10          76             0
Obstructions, gate clones, plain tree build  50          12             0
============================================ =========== ============== ============

3. Stage figures
================

Setup is at the slow corner, hold at the fast corner, skew is that of
the ``clk`` registers at the slow corner.

======================== ========== ========== ========== ========== ========
Stage                    Setup WNS  Setup TNS  Hold WNS   Clock skew Overflow
                         (ns)       (ns)       (ns)       (ns)       or markers
======================== ========== ========== ========== ========== ========
Detailed placement       +0.061     0          ideal      ideal
Tree, after repair       -0.260     -2.88      +0.035     0.382
Global route             -2.573     -137.7     -0.245     1.110      0
Global route, repaired   -0.492     -19.21     -0.004     1.062      0
Detailed route           -2.175     -104.2     -0.290     1.787      0
======================== ========== ========== ========== ========== ========

The detailed router converged to zero markers in five passes, before
any repair (r05: 174), and again after the antenna round (36 nets took
diodes).

4. What is left
===============

Two placement and tree effects remain, and both come from the macro
columns acting as barriers that the placer and the tree builder do not
see.

- The worst setup paths are in round unit 0, whose state and loop
  flops the placer pulls into key band A toward their key bits (91 of
  431 engine flops lie within 100 um of the west column). Their nets
  leave the band through its east end, and after detailed routing a
  single-strength gate drives 0.285 pF there:

  ::

      1    0.285    4.203    3.280    9.076 ^ _66119_/Y (sg13g2_o21ai_1)

- The register tree clusters flops of three west bands into one branch
  (``clkbuf_5_8_0_clk_regs`` drives leaves at y = 234, 544 and 741 um),
  so its wires run around the macros and the band flops' clocks arrive
  late (``u_key_store.bank_address[6]``, 3.98 ns against a mean of
  2.39 ns after routing).

Three attempts at the engine clearance have failed:

- A placement region for the engine diverged in run r02 (GPL-0305).
- The same region on r07's netlist: the placer keeps a region's area
  from every other cell (2.52 mm\ :sup:`2` counted as fixed for the top
  level) and the engine group's overflow stayed at 1.72 after 2,410
  iterations, so the run was stopped.
- Moving the 97 engine flops out of the columns, holding them, and
  placing the 13,051 cells of the columns again (incremental global
  placement, 137 s, on the r05 placement): 80 engine flops ended in the
  columns again and placed slack fell from -0.36 to -1.28 ns.

One attempt at the band clocks failed: a buffer at each band's mouth for
the band's ungated flops, with a tree of its own, gave 1.305 ns of skew
at the tree (against 0.382 ns) and 584 delay buffers, and was dropped.

5. Routed repair and sign-off
=============================

The routed repair (``10_eco.tcl``, 12.5 minutes) added 177 cells,
rerouted 1,589 nets and routed them again to zero markers. One antenna
round left two nets, which the new last antenna stage
(``11_antenna.tcl``, commit 7506c92, 4 minutes) gave diodes and routed
again to zero markers, with slack unchanged. The full sign-off ran on
the final database with the RTL of commit 3fa684b, which differs from the run's 05378d3 only by
the shared BIST data module, proved equivalent. Figures at the slow
corner unless named. The r07 column is the final database after the
antenna stage; its second full sign-off gave the same figures as the
first, but for antennas:

========================= ================ ================ =============
Class                     Run r05          Run r07          r07 verdict
========================= ================ ================ =============
Setup                     -1.63 ns, 19     -1.32 ns, 26     open
Hold (all modes, corners) -0.139 ns, 3     +0.056 ns        pass
Clock-pin slew, typical   829 ps, 183 pins 231 ps, 6 pins   open
Port skew                 0.61 ns          0.47 ns          pass
Slew / capacitance pins   216 / 24         233 / 23         open
Router markers, shorts    177, 23          0, 0             pass
Antenna nets              3                0                pass
DRC markers               5                0                pass
LVS                       1 short          clean            pass
rtl                       2 unpaired       6 of 6           pass
IR drop at bounding load  not judged       1.22%            pass
========================= ================ ================ =============

Power at the bounding load of the locked limits (workload plus each
macro's BIST draw) is 146.4 mW, and the die-area goal is met. The
first verdict was FAIL rather than OPEN only because the pending rows
of routing, DRC and LVS found nothing to hold; those rows and the
antenna row are now removed, and the other misses are open items. The
second run was recorded (``runs/signoff.csv``).

The project's own checks on the final database: scan shift through all
8 chains (4,786 flops), BIST of all ten macros with a planted stuck cell
found, the four-state check on the RTL and the final netlist, the
TopMetal2 spacing check and the floorplan check pass; the floorplan
check's engine clearance stays open (95 of 460 engine cells within
100 um of the west column). At the BIST peak (168.4 mW, estimate) the
static drop is 15.68 mV on VDD and 15.45 mV on VSS, and the worst via
reads 0.42 of 70% of its limit per cut.

The flow extracts with the same rules and via resistances as sign-off,
and its slow and fast SPEF files equal sign-off's line for line. Its
routed slack still differs: setup -1.487 ns against -1.323 ns (the flow
is 164 ps pessimistic) and hold +0.025 ns against +0.056 ns at the fast
corner. On the worst path the gap builds up cell by cell along the
data path (98 ps by the path's long net, 138 ps at the endpoint), with
18 ps more launch latency and 27 ps less capture latency in the flow,
although both read the same parasitics. The flow loads the slow and fast
corners in one session, and sign-off one corner a session; that
difference is the likely cause, and it was not tested.

6. Trials after r07
===================

The trials below ran on the RTL of commit 3fa684b (equivalent to r07's)
and were judged at global route, after the repair there; r08 was routed
as well.

=================================================== ========== ========== ========= ==========
Trial                                               Tree setup GRT setup  GRT hold  Engine
                                                    (ns)       (ns)       fast (ns) flops in
                                                                                    column
=================================================== ========== ========== ========= ==========
r07 as run                                          -0.260     -0.492     -0.004    91
r08: no cell behind the columns' outer macros       +0.010     -1.013     -0.171    71
r09a: r08 and a placement density of 0.75           -0.071     -1.224     -0.098    86
r09b: r07's floorplan and a density of 0.75         -0.126     -1.356     -0.173    83
=================================================== ========== ========== ========= ==========

Run r08 blocked the area north of the west column (but a 30 um strip
for the port buffers) and the strip between the east column and the
keep-out, so that no net crosses an outer macro. Detailed routing
converged to zero markers, but the routed setup fell to -3.265 ns and
the clock skew rose to 2.38 ns: the placer then filled the bands with
more engine logic (unit 0's S-box in band B and its key XOR in band A).
The blockage was dropped. Denser placement did not keep the engine out
of the bands either.

An always-enabled clock gate at each band's mouth for the band's
ungated flops (tree on the r07 placement) raised the mean insertion
delay from 2.22 to 3.49 ns and the skew from 0.38 to 1.14 ns at the
tree, since the latency balancing then delays every gated tree, and was
dropped too. Splitting each clone's group further until it spans at most
150 um, so that no clone serves two bands, gave 332 clones and 0.33 ns of
skew at the tree, but -0.815 ns of setup and 1.18 ns of skew at global
route (r07: -0.492 and 1.06 ns), so it was not kept either.

Run r08 also tried two changes to the routed stages. A second antenna
round after detailed routing cleared the 2 nets that the first left, so
the routed stages now run two rounds. Placement estimates for the new
nets of the routed repair, set before the extracted parasitics are read,
stopped the repair at once::

  [ERROR EST-0104] inconsistent parasitics state

so that change was dropped, and run r08 ended after detailed routing.

7. Not run
==========

The sign-off DRC did not check metal density.
