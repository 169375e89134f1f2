.. ----------------------------------------------------------------------
.. r03_first_route.rst     first pass from placement to GDS
.. ----------------------------------------------------------------------

=================================
Run r03: first pass to a GDS
=================================

1. Purpose
==========

The placed block of run r02 (detailed placement of the flow at commit
06e8edc, rebuilt from the same scripts) was taken through the clock tree,
global and detailed routing, fill and stream-out to learn every class of
violation. The stage scripts are those of commit d77b212 with two
differences: detailed routing ran with ``DRT_END_ITER=6`` and
``ANTENNA_ROUNDS=0`` because the route had stalled at about 3,400
violations after five passes, and the ``repair_design`` call now in
``8_grt.tcl`` was added after the run. Timing uses OpenRCX with the kit's
rules and a 12% capacitance spread by corner.

2. Results
==========

The stage figures are listed below (slow corner 1.08 V 125 C, fast corner
1.32 V -40 C, mission mode).

===================== ========================== ============== ===================
Stage                 Setup WNS / TNS slow (ns)  Setup WNS fast Hold slow / fast
===================== ========================== ============== ===================
After tree and repair -0.82 / -220               +2.05          +0.098 / +0.033
After global route    -3.70 / -673               +1.82          -0.012 / -0.106
After detailed route  -6.59 / -528               +1.84          -0.555 / -0.452
===================== ========================== ============== ===================

Clock tree: ``clk`` mean insertion 2.66 ns slow and 1.07 ns fast with a
spread of 0.84 and 0.35 ns after the tree, 2.77 ns and 1.45 ns spread
after routing. ``reg_clk`` 0.49 ns with 0.02 ns spread. The ten macro
clock pins hang on five branches from upper tree levels and lead the
registers by 0.68 to 0.75 ns (slow) after the tree, 0.59 to 0.95 ns after
routing, as the specification's macro-clock section sets.

Routing: global routing ended with 3,716 overflows (2,601 on Metal4),
all in the west column between y = 550 and 950 um. Detailed routing left
3,171 violations after 7 passes: 2,446 shorts, 700 metal spacing and 25
cut spacing, 2,905 of them on Metal4, mostly against the key-bank macros.
Lines of the router report:

::

  violation type: Short
      srcs: inst:u_key_store.g_bank\[0\].upper.u_macro net:net12862
      bbox = (104.0550, 692.8550) - (104.0800, 693.1450) on Layer Metal4
  violation type: Short
      srcs: net:u_key_store.g_cache.cache\[275\] net:VSS

Worst routed endpoints at the slow corner:

::

  u_engine.g_unit[0].round_unit.loop_block[95]$_DFF_P_/D    9.07   15.66   -6.59
  dn1_sof$_DFF_PN0_/D                                       9.14   12.97   -3.83
  u_engine.g_unit[0].round_unit.loop_block[112]$_DFF_P_/D   9.07   12.53   -3.46

Size: 39,870 cells without fill (2,009 clock tree, 6,168 repair, 465
hold), 120,349 fill cells, utilization 0.488.

3. Diagnosis
============

The key bands of the west column carry the read buses of four macros,
the capture registers and, at three round units, the flop cache of the
third unit's round keys (1,152 flops with their gated clock trees). The
cache was placed in the bands beside its macros, which the plan did not
budget, so Metal4 over the band overflowed whatever the layer
adjustments (0 to 0.65) and with Metal4 blocked over the macros. The
detours around the bands then stretched the nets of the round loop and
the downstream outputs, which turned the 0.82 ns miss after the tree into
6.59 ns after routing.

The miss after the tree is the round path itself: about 23 logic levels
and 7.1 ns of data at the slow corner. It is over the specification's
bound of 5% of the period (0.36 ns), which calls for the shallower S-box
of the review finding R1. Run r02 did not show it, because the placement
stages estimated wires with the technology LEF's RC, about half the
capacitance of the kit's extraction rules.

4. Next
=======

- Place the round-key cache outside the key bands, next to the engine's
  third unit, or widen the bands.
- Use the kit's extraction RC from global placement on, and run
  ``repair_design`` before the tree.
- Replace the S-box by the shallower circuit of the R1 fallback, and
  re-synthesize the count of every ``ROUND_UNITS`` value.

5. Grid at peak load
====================

The project's own grid checks ran on the r03 database and GDS
(``make ir-em`` and ``make tm2-spacing``). The peak load is an estimate
at the typical corner: the workload's power comes from an assumed
activity (0.75 toggles a cycle in the engine, 0.1 elsewhere), because no
activity file of the workload run was read, and the BIST power from the
macros' Liberty energy at one access a cycle on all ten.

===================================== =================== ==============
Figure                                Value               Limit
===================================== =================== ==============
Workload power x 1.25 (estimate)      130.4 mW
Concurrent BIST power x 1.25          170.6 mW, 142.2 mA  sets the peak
Static IR drop, VDD                   15.95 mV (1.33%)    24 mV (2%)
Static IR drop, VSS                   15.37 mV (1.28%)    24 mV (2%)
Worst current ratio, per cut          0.40 (TopVia1)      1.0
Worst current ratio, wires            0.34 (TopMetal2)    1.0
Metal2 / Metal3 / Metal4 tracks free  93.5 / 88.9 / 93.5% 85%
TM2.bR spacing                        0 violations        0
===================================== =================== ==============

The worst VDD drop is on the array supply of key macro K0, between the
two tap rows. Read per square micron of cut, the TopVia1 arrays under the
Metal5 stripes would reach 2.29, which the specification does not apply
(section 8.8). The maps are r03_VDD_ir_drop.png, r03_VSS_ir_drop.png and
the two current-density maps beside this record.

6. Failed or unchecked
======================

Antennas were clean at global route (163 diodes); after detailed routing
45 nets violate, with no repair round run. The routed design has slews up
to 6 ns, because no ``repair_design`` ran at global route. The sign-off
command's figures for this database are in its own record.
