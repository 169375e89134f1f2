.. ----------------------------------------------------------------------
.. r02_first_placement.rst     first placed timing and unit count
.. ----------------------------------------------------------------------

===================================================
Runs r01 and r02: first placed timing, unit count
===================================================

1. Purpose
==========

The first placed timing fixes the S-box circuit (review finding R1), and
the full-block cell count of each ``ROUND_UNITS`` value fixes the number
of round units. Both runs went through synthesis, scan flop swap,
floorplan, grid, global and detailed placement (``make place``).

2. Round path
=============

Run r01 placed the 2-unit block with the tower-field S-box and the first
ABC script, on the working tree before commit e166228, while the stream
counters were still missing. Setup missed by 0.371 ns, at the bound of 5% of the period
(0.36 ns). The worst endpoints were in the round loop, from the entry
select through the S-box into the stage registers. The zero-wire netlist
already showed the round path 0.16 ns short, so the cause was mapping,
not placement. The ABC script was changed to a delay-oriented one
(``strash; ifraig; dch -f; map -D; topo; buffer -p; upsize; dnsize``),
which gave +0.55 ns on the zero-wire netlist. The tower-field S-box was
therefore kept, and the shallower fallbacks of the specification were
not needed.

3. Unit count
=============

With the S-box fixed, the block was synthesized for each value (flat, to
the slow corner, ties and buffers counted, before scan):

============= ========== ===================
ROUND_UNITS   Cells      Without buffers/ties
============= ========== ===================
1             22,485     20,245
2             25,561     23,213
3             30,887     28,287
============= ========== ===================

The count for 3 units is nearest 31,000, so ``ROUND_UNITS`` is 3 from
commit 06e8edc. The per-stream rate becomes 10.67 bits a cycle.

4. Placed result at 3 units (r02)
=================================

The placed block has 37,017 cells, of which 6,440 are ABC buffers and
1,818 ties, 6,086 scan flops and 74 clock gates. Lines of the reports:

::

  die um                   2488.80 x 1553.58
  core um                  2458.08 x 1523.34
  keep-out um              840.00 x 691.74
  keep-out share           0.150
  utilization              0.461
  setup wns ns                 -0.135
  setup tns ns                 -0.411

The worst path runs from ``u_engine.g_unit[0].round_unit.select_entry``
into the stage register, within 2% of the period. Global routing for the
congestion estimate ends with zero overflow (Metal2 18.9%, Metal3 28.1%,
Metal4 2.7%, Metal5 8.1% of capacity).

5. Failed or unchecked
======================

- The floorplan check fails on engine clearance: 71 of 574 engine flops
  lie within 100 um of the west macro column, pulled into the key bands.
  A placement region for the engine made the placer diverge (GPL-0305).
  This is listed as an open item.
- Hold is not meaningful before the clock tree and was not judged.
- No repair of slew or fanout ran in these runs (25 misses at macro
  pins).
