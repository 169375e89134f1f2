.. ----------------------------------------------------------------------
.. r04_second_route.rst     second pass to GDS and sign-off
.. ----------------------------------------------------------------------

==============================================
Run r04: second pass to a GDS and sign-off
==============================================

1. Purpose
==========

In run r03 the sign-off command stopped its gate-level simulation, power
and IR checks with ``the final netlist lacks the RTL's ports up_data,
dn0_data, dn1_data, reg_addr, reg_wdata and 5 more``, because synthesis
split every bus port into bit ports. Synthesis now keeps the buses
(commit 40310bc). The whole flow was rerun from synthesis with the
scripts of that commit and the same two overrides as r03
(``DRT_END_ITER=6``, ``ANTENNA_ROUNDS=0``), and the sign-off command ran
on the result in five groups with separate output folders: logic,
timing, layout, decks and gate-level simulation. No single whole run of
the command was made.

2. Flow results
===============

Placement, tree and routing gave the same picture as r03, because the
netlist differs only in its port names. Stage times: synthesis 47 s,
global placement 532 s, tree 355 s, global route 277 s, detailed route
1,173 s (8 threads), stream-out 6 s.

::

  Metal4          545930         46555            8.53%             1 /  3 / 2601
  Total          2188088        504898           23.07%             8 /  7 / 3716
  [INFO DRT-0199]   Number of violations = 3169.

3. Sign-off results
===================

The results of the sign-off groups are listed below.

============== ======== ==========================================================
Check          Result   Figure or first item
============== ======== ==========================================================
size           pass     37,007 cells synthesized, 28,749 logic cells
structure      pass
equiv          pass
rtl            pass
crossings      pass     87 crossings, all listed
gatesim        pass     22 of 22 runs on the synthesized and final netlists
corners        pass
parasitics     pass
sdc            pass
constrained    pass
exceptions     pass
slack          fail     setup -5.95 ns (slow), -0.27 ns (typical); hold -0.38 ns
clocks         fail     clock slew 693 ps at typical (limit 150), port skew 0.56 ns
electrical     fail     529 slew, 107 capacitance, 11 fanout pins (slow corner)
placement      pass
grid           pass
macros         pass
power          pass
routing        fail     419 shorts, 3,412 rule markers, nearly all in the key bands
antenna        fail     24 nets
lvs            fail     6 shorts, from the routing shorts in the key bands
drc            fail     390 Metal2/4/5 and Via4 spacing markers, 16 tap pins off grid
============== ======== ==========================================================

The worst setup path runs from ``cache_stream[0]`` into
``u_engine.g_unit[0].round_unit.loop_block[95]``: the round-key cache
sits in the west key bands and its nets detour around the overflow. At
the typical corner a single endpoint misses by 0.27 ns. The hold misses
are on scan inputs of the cache and on the FIFO prefetch registers at
the fast corner, left by the router's detours after the last repair.

4. Own checks on the final netlist
==================================

============================== ======== ================================================
Check                          Result   Figure
============================== ======== ================================================
Scan shift, 8 chains           pass     6,086 flops, every bit out in order, macros idle
BIST on the final netlist      pass     ten macros; a stuck cell is found
Four-state after reset         fail     scan_out[2] and scan_out[4] unknown
============================== ======== ================================================

Chains 2 and 4 end on round-unit flops without reset
(``u_engine.g_unit[1].round_unit.state[18]`` and
``u_engine.g_unit[0].round_unit.loop_block[13]``), so their scan outputs
are unknown after reset in mission mode. The chain stitching must end
each chain on a flop with a reset.

5. Next
=======

The causes are those of r03 (section 3 of its record): the round-key
cache in the key bands and the round path itself. In addition the chain
ends and the slew repair after global routing must be fixed.
