==========================================
Ochre-HRC cipher block: specification
==========================================

The block ``hrc_cipher`` is the HDCP 2.3 repeater cipher of an automotive
display serializer in IHP SG13G2. It decrypts the upstream stream and
re-encrypts every word for two downstream links, each under its own
session key, at a core clock of 140 MHz. All three streams are AES-128 in
counter mode. One shared engine makes the keystream blocks for the three
streams and writes them into three keystream FIFOs, which the data path
reads one 32-bit word at a time. The ports, registers and cycle rules are
given in *Ochre-HRC cipher block: interface*, which this document does not
repeat.

1. Design
=========

The block is one flat level of about 31,000 cells and ten SRAM macros. A
partition boundary would cut the key-read and FIFO-write buses without
shortening the round path, and the flat level routes in a few hours.

The units and their estimated sizes at 2 round units are listed below.

=============================== ================================================ ============ ============
Unit (modules)                  Contents                                         Cells (est.) Flops (est.)
=============================== ================================================ ============ ============
Engine (``hrc_engine``,         2 round units in a 2-stage loop, entry           11,000       700
``hrc_round``, ``hrc_sbox``)    register, exit block, round-robin scheduler
Key expander                    one round key a cycle, 4 S-boxes, round-0 keys   2,000        150
(``hrc_key_expand``)
Key store (``hrc_key_store``)   4 x 64x64 macros, capture registers              600          260
Counter logic                   counter block, frame and data numbers, frame     2,400        300
(``hrc_stream_ctr``, x3)        alignment
Keystream FIFOs                 2 x 256x64 macros each, pointers, prefetch,      3,300        900
(``hrc_ks_fifo``, x3)           drop counts
Data path (``hrc_datapath``)    input stage, XOR stages, skid buffers, credits   1,200        400
Register file (``hrc_regfile``, core registers, front end, crossing              5,500        1,100
``hrc_reg_port``)
Fuse loader                     reads the 128-bit constant after reset           400          140
(``hrc_fuse_loader``)
Memory BIST (``hrc_mbist``)     March C- controller, 10 fail flags               3,000        80
Wrappers (``hrc_sram_*``,       macros, clock gates, synchronizers, BIST port    300          240
``hrc_clock_gate``,             registers and compare (21 flops each)
``hrc_sync``,
``hrc_reset_sync``,
``hrc_bist_port``)
Macro input hold                delay cells, unless the macro clocks are early   up to 1,500
Total                                                                            29,700 to    about 4,200
                                                                                 31,200
=============================== ================================================ ============ ============

Stream 0 belongs to the upstream link and streams 1 and 2 to the
downstream links. The key of each stream is its session key XOR the
128-bit global constant read from the fuse bank. The counter block is
the 64-bit IV with the 32-bit stream counter XORed into its low half,
followed by the 39-bit frame number and the 25-bit data number.

2. Clocks, resets and modes
===========================

The block has two clocks, asynchronous to each other. Their periods in
each mode are given below.

=========== ========== ========== ========== ==============================
Clock       ``func``   ``bist``   ``shift``  Domain
=========== ========== ========== ========== ==============================
``clk``     7.142 ns   7.142 ns   50 ns      everything but the front end
``reg_clk`` 20 ns      20 ns      50 ns      register-port front end
=========== ========== ========== ========== ==============================

The modes are set by three static inputs, as listed below. Every mode is
timed at the slow and fast corners, with 0.2 ns setup and 50 ps hold
uncertainty and 5% on-chip variation.

========= ============= =========== ===========
Mode      ``test_mode`` ``scan_en`` ``bist_en``
========= ============= =========== ===========
``func``  0             0           0
``shift`` 1             1           0
``bist``  0             0           1
========= ============= =========== ===========

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer. The register file sits in the ``clk``
domain, so a core reset clears keys, IVs and the round-key valid flags,
and a register-port reset clears only the front end. What each reset does
alone, and its minimum length in both clocks (60 ns for ``rst_n``,
28.6 ns for ``reg_rst_n``), is given in the interface document, section 2.

3. Engine and key store
=======================

3.1 Engine
----------

The engine is a loop of ``ROUND_UNITS`` round units with a register after
each. At 2 units (RU0 and RU1, registers S0 and S1) a block enters at RU0
and goes round the loop five times. RU0 computes rounds 1, 3, 5, 7 and 9,
RU1 rounds 2, 4, 6, 8 and 10. Two blocks are in flight, so the engine
delivers one block every 5 cycles. Each round unit completes SubBytes,
ShiftRows, MixColumns, AddRoundKey and the loop select in one cycle.

Every round in the loop applies MixColumns. Round key 10 is stored as
MixColumns(K10), and the exit block applies InvMixColumns before the exit
register, which gives the true round-10 output without a bypass mux in
the loop. The exit block is registered with its stream number and sent to
the three FIFOs.

The entry block is the counter block XOR the stream's round-0 key,
computed one cycle ahead into an entry register, so the loop select is
the only entry logic on the round path. The scheduler picks the next
stream round-robin and skips a stream that is disabled or whose FIFO has
no free entry once its blocks in flight are counted.

3.2 Key store
-------------

Round keys 1 to 10 of the three sessions are held in four 64x64 macros in
two banks. Bank A (macros K0 and K2, upper and lower half) holds the odd
rounds for RU0, bank B (K1 and K3) the even rounds for RU1. The word
address is {spare bit, stream[1:0], round pair[2:0]}. Each macro output is
captured in a register at the macro, because its clock-to-output is up to
5.29 ns at the slow corner, so a read address is issued two cycles before
the round that uses it.

The key expander produces one round key a cycle and writes a bank in a
cycle in which the whole loop stalls, which the scheduler knows two
cycles ahead. An expansion therefore stalls the loop for 10 cycles. The
round-0 key (session key XOR fuse constant) is held in a flop register of
each stream, written by the same expansion, so round 0 and rounds 1 to
10 always come from one key. A stream is expanded only while it is
disabled and none of its blocks is in flight, and only after the fuse
constant is loaded.

At 3 round units the third unit's round keys (rounds 3, 6 and 9) come
from a flop cache that the key expander fills, because four single-port
macros give only two round keys a cycle.

4. Streams, FIFOs and data path
===============================

The counter logic of each stream generates the blocks of the current
frame and then those of the next one, so a FIFO already holds the next
frame's block 0 when the frame's first word arrives. The data number
counts blocks within a frame and restarts at 0 with each frame.

Each FIFO stores 256 blocks as two 256x64 macros (upper and lower half of
the block at one address). The engine write has priority over the read. A
two-block prefetch register ahead of the data path covers a read that
waits behind a pair of exit writes. Each stream counts its blocks in
flight, and a flush sets the stream's drop count to that number, so the
blocks of the old sequence are dropped at the FIFO write with their
entries returned, however close together the flushes come.

Stream states, frame tracking, alignment errors and their recovery, and
the output rule are given in the interface document, section 7. The
output rule sends zero data on a link whose stream is not running while
stream 0 is, so decrypted content never leaves on a link that is not
encrypting.

The data path is a four-stage pipeline: the input register, the
plaintext register, a transit register and the ciphertext registers.
Each output has a skid buffer. ``up_ready`` is registered, and is high
only when the input register can take a word, both skid buffers have room
for every word in flight, and every running stream has an unclaimed
keystream word in its prefetch register. Words therefore never wait for
keystream inside the pipeline, and the latency is fixed. The input
register holds a word only for the frame start that follows an alignment
error.

5. Register port and fuse bus
=============================

The register port is a four-phase request/acknowledge bus on
``reg_clk`` with a 16-bit byte address and 32-bit data. The front end
holds address, data and direction and raises a level request that the
core synchronizes in two stages. The core carries out the access, holds
the read data, and raises a level acknowledge, which is synchronized
back. Only the request and acknowledge state is reset, so a reset of one
side never changes a value the other side is sampling. The register map
holds each stream's session key (write-only), IV, stream counter, initial
frame number, control and status, and globally the frame length, fuse
status, BIST status, a global status and an identification word. Writes
that could mix keys or frame lengths with running streams are refused and
flagged.

After the core reset the fuse loader reads the 128-bit constant as four
32-bit words over a four-phase bus on ``clk``. No stream can be loaded or
enabled before the constant is loaded.

The protocols, the register map and the refusals are given in the
interface document, sections 3 to 5.

6. Test and BIST
================

6.1 Scan
--------

Every flop is a scan flop, on 8 chains. Chain 0 holds the ``reg_clk``
domain, and chains 1 to 7 the ``clk`` domain, balanced within 5%. Chains
are stitched by placement, and none ends on the first stage of a
synchronizer. The clock gates are ``sg13g2_slgcp_1`` behind
``hrc_clock_gate``, with ``scan_en`` as their test enable. While
``test_mode`` is 1 the asynchronous resets come straight from the reset
ports, every macro is held idle in shift and capture alike, and the fuse
loader is idle with ``fuse_req`` low.

6.2 Memory BIST
---------------

The BIST controller runs March C- with four data backgrounds on all ten
macros at once through their BIST ports, at the core clock. Data and
expected data are generated in each macro's wrapper from a few pattern
bits, and each wrapper compares and keeps its own fail flag. The wrapper
registers the controller's lines, which run up to 700 um across the die,
and registers a mismatch flag for each 16 bits beside their capture
flops before one flag collects them, so that no path carries a long wire
and a 64-bit compare in one cycle. Because a
macro allows no access in the cycle before and after ``A_BIST_EN``
changes, the controller stops functional accesses, waits, switches, and
does the same at the end. A run destroys every round key and FIFO entry,
so all streams return disabled with keys invalid. A run covers 4 x 10 x
256 = 10,240 operation cycles, about 73 us. ``bist_done`` and
``bist_fail`` report the result, and a status register gives the flag of
each macro.

6.3 Known weakness: scan access to keys
---------------------------------------

Scan can read every flop, so the fuse constant and any session or
round-0 key loaded before ``test_mode`` rose would leave on ``scan_out``
within about 600 shift clocks. The block cannot stop this alone, because
``test_mode`` is a static input that scan itself needs. The integration
rule is therefore:

* the chip's test controller must assert ``rst_n`` and ``reg_rst_n`` on
  entry to test mode, for at least their minimum lengths, before the first
  shift clock.

The block supports the rule in three ways. The core reset clears every
``clk`` flop that can hold key material, the macro capture registers
included. Every macro is held idle whenever ``test_mode`` is 1, in
capture as well as in shift, and a capture register loads only in the
cycle after a read (functional or BIST), so the round keys and keystream
that the macros keep across the reset never reach a scan flop. The front
end clears
its write-data holding register after each completed write, so no key
word stays in the ``reg_clk`` chain. The rule remains necessary, and a
key word of a write caught by ``reg_rst_n`` stays in that holding
register until the next completed write.

7. Floorplan and power
======================

7.1 Outline and placement
-------------------------

The outline is a 1.6:1 rectangle of about 2.34 x 1.46 mm at 46% starting
utilization, fixed at RTL freeze. The keep-out for the fuse bank takes
15% of the outline at the north-east corner (about 0.84 x 0.61 mm) on
Metal1 to TopMetal1.

The macros are placed in R0 or MX only, with their pin edges facing a
logic band. The two macros of each FIFO or key bank face each other
across a band of 130 um, which holds their capture registers, write
drivers, hold delay and BIST compare. The placement by region is given
below, and data flows west to east through the bands and the middle.

=============================== ===========================================================
Place                           Contents (south to north)
=============================== ===========================================================
West column                     FIFO 0 with the upstream pins at its band's west end, key
                                bank B, key bank A
East column, under the keep-out FIFO 1 and FIFO 2, with ``dn0_`` and ``dn1_`` pins at their
                                bands' east ends
Middle                          engine beside the key bands, scheduler and counter logic,
                                FIFO write bus, transit stage
North, west of the keep-out     register file and register-port pins, fuse loader and fuse
                                pins beside the keep-out
South                           BIST controller and test pins
=============================== ===========================================================

The strip of 100 um beside the inner edge of each macro column is kept
free of cells, because the columns block Metal2 to Metal4 and the wires
that leave the bands turn north and south there. The engine's cells may
stand in the key bands, toward the key bits that their round logic
reads. What the routing needs, and what the layout is held to, is the
router's congestion map at global route: no gcell over its capacity in
the strip beside either column or in any band of a column (``make
congestion``). Each round unit is at most 300 um across.

This rule replaces an earlier one, which kept the engine at least 100 um
from the columns. Placement regions, a move-and-hold of the engine
flops, an empty area behind the columns' outer macros and a denser
placement all failed to keep the engine out of the key bands (run
records r07 to r09), and the congestion that the earlier rule guarded
against was found at the key bands' mouths (3 gcells over capacity in
key band A in run r10c, 43 in the bands of run r11a). Soft blockages over
the last 200 um of each key band's mouth removed it: in the map of the
release 1.1 build (runs r12b and r12c, which share their global route),
none of the 13,248 gcells of the strips and bands is over capacity, with
71 of 469 engine flops inside the west column's bands and none in either
strip.

7.2 Macro clocks and hold
-------------------------

The macro inputs need up to 1.05 ns of hold at the slow corner (DIN and
BM, 0.85 ns on ADDR) against about 0.46 ns clock-to-output of the driving
flop. The macro clock pins are therefore clocked earlier than the
registers that drive them, which also gives the read path time. They are
taken off the register tree before it is built and joined near its root
afterwards, so that they lead the registers by about 0.7 to 0.8 ns at the
slow corner and 0.2 to 0.4 ns at the fast corner. The address and data
paths into the macros give up that lead, which their slack of about 5 ns
covers, and hold repair takes whatever remains.

7.3 Layers and grid
-------------------

Signals use Metal1 to Metal5. The grid uses TopMetal1 (vertical) and
TopMetal2 (horizontal), with Metal5 stripes only over the macros to reach
their Metal4 supply pins. Over the engine, via stacks are spaced so that
at least 85% of the Metal2 to Metal4 tracks stay free. Each rail is fed
by five TopMetal2 taps, three on the south edge and two on the north edge
west of the keep-out, and these are the only sources in the IR analysis.
TopMetal2 lines over 5 um wide keep 5 um apart where they run side by
side for over 50 um.

8. Main sizes and margins
=========================

8.1 Round path
--------------

The round path runs from S0 or S1 through the loop select, the S-box,
MixColumns with the key add, and back to a loop register. The flow maps
the loop registers to ``sg13g2_dfrbpq_1`` and swaps them for the scan
flop ``sg13g2_sdfrbpq_1``. Its figures in the slow Liberty (1.08 V,
125 C) at 0.15 ns clock slew, 0.3 ns data slew and 23 fF load are 0.46 ns
clock-to-output and 0.39 ns setup. The scan flop with set and reset
(``sg13g2_sdfbbp_1``) would cost 0.11 ns more, and the plain
``sg13g2_dfrbp_1`` 0.12 ns less. The budget at the slow corner is
derived below, with the 5% derate on the launch clock-to-output and the
logic.

=========================================== ============
Item                                        ns
=========================================== ============
Period                                      7.142
Setup uncertainty                           -0.200
Setup, ``sg13g2_sdfrbpq_1``                 -0.392
Remaining for clock-to-output and logic,    6.550 / 1.05
derated                                     = 6.238
Clock-to-output, ``sg13g2_sdfrbpq_1``       -0.457
Logic and wire                              5.78
=========================================== ============

The estimate of the logic is compared with that budget below.

=========================================== ============
Stage                                       ns (est.)
=========================================== ============
Loop select                                 0.27
S-box, depth-16 tower field (xor2_1 about   4.2 to 5.0
0.3 ns a level)
MixColumns and key add, one XOR network     1.0 to 1.3
with the S-box output layer
Wire inside a round unit of at most 300 um  0.2
Total                                       5.67 to 6.77
Margin against 5.78                         +0.11 to -0.99
=========================================== ============

The path is at or over the budget, so the fallback is fixed now. If the
first placed timing at the slow corner misses by more than 5% of the
period (0.36 ns), the S-box becomes a shallower circuit (a lower-depth
tower field, then a table mapped by synthesis), and the larger count goes
into the ``ROUND_UNITS`` choice (section 9). The on-chip variation of the
divergent clock-tree stages is not in this budget and comes from the
margin.

With the kit's extraction rules the depth-16 circuit missed by 0.82 ns
after the clock tree (run r04), so the fallback was taken. No tower-field
circuit shallower than depth 16 was at hand, so the S-box is now the
table. One round unit synthesized alone with the flow's mapping script
gives the figures below, as mapped delay without wires at the slow
corner.

=========================== ============ ============
S-box                       Delay (ns)   Cells
=========================== ============ ============
Depth-16 tower field        4.87         6,288
Table mapped by synthesis   2.92         12,093
=========================== ============ ============

8.2 Key-read path and macro hold
--------------------------------

A macro read launched at edge E is captured at edge E+1. At the slow
corner the macro clock-to-output is 5.15 to 5.29 ns, so with 0.39 ns
setup, 0.2 ns uncertainty and 5% derate (0.26 ns) the path takes 6.15 ns
of 7.142, a margin of about 1.0 ns. The hold figures of section 7.2 are
met either by early macro clocks or by delay cells, budgeted at up to
1,500 cells.

8.3 Utilization and outline
---------------------------

The four 64x64 macros are 784.48 x 64.36 um and the six 256x64 macros
784.48 x 118.78 um, 0.761 mm\ :sup:`2` together. With 0.53 mm\ :sup:`2`
of standard cells (estimate) the placed area is 1.291 mm\ :sup:`2`. At
46% utilization, measured as (cell area + macro area) / (core area -
keep-out area), the core must offer 2.81 mm\ :sup:`2` outside the
keep-out. With the keep-out at 15% of the outline and a core margin of
15 um a side, the outline is about 2.34 x 1.46 mm (3.42 mm\ :sup:`2`),
which gives 46.2%. The outline is fixed at RTL freeze from the scan
netlist's cell area.

On the scan netlist of the table S-box at 2 round units the standard
cells take 0.667 mm\ :sup:`2`. At 46% the outline is then
2,455.20 x 1,534.68 um (1.600:1, 3.768 mm\ :sup:`2`), with a keep-out of
840.00 x 672.84 um, and this outline is frozen.

The frozen outline was sized from the starting utilization of the netlist
at RTL freeze, 0.460 (run r10c). A later netlist keeps the frozen outline
and starts at whatever its cell area gives, 0.466 after the BIST port
registers of row D6 of *Ochre-HRC cipher block: design review*. The
floorplan check prints that figure beside the frozen one, and fails if
the die differs from 2,455.20 x 1,534.68 um.

8.4 Bands and columns
---------------------

Each FIFO group is two 118.78 um macros and a 130 um band, 367.6 um tall.
Each key bank is two 64.36 um macros and a band, 258.7 um tall. The
column heights and their room are derived below.

================== ================================ ========= ========== =========
Column             Contents                         Height    Room       Spare
================== ================================ ========= ========== =========
West               FIFO 0, bank B, bank A           885.0 um  1,432 um   547 um
East               FIFO 1, FIFO 2                   735.1 um  836 um     101 um
================== ================================ ========= ========== =========

The room in the east is the core height below the keep-out. The spare in
the west holds the north region's register file and fuse loader.

A key band's mouth carries about 290 wires east to west on the
horizontal layers Metal3 and Metal5 (0.42 um pitch each), which offer
2 x 130 / 0.42 = 619 tracks across 130 um, so 47% of the tracks are used.

The middle between the two 784.48 um columns is about 741 um wide, and
541 um after the 100 um clearance on each side. Two round units of 300 um
therefore do not fit side by side east to west. They are placed one north
of the other, or each is kept within 270 um east to west.

8.5 Throughput
--------------

With R round units a block takes ceil(10/R) passes of R stages and R
blocks are in flight, so the engine delivers one block every ceil(10/R)
cycles. The round-robin share of each of the three streams is 128 / (3 x
ceil(10/R)) bits a cycle. A frame of L words uses ceil(L/4) blocks, so
the rate of words is that share times L / (4 x ceil(L/4)). The figures
for each ``ROUND_UNITS`` and some frame lengths are given below, in bits
a cycle per stream.

==================== ========= ========= =========
Frame length (words) 1 unit    2 units   3 units
==================== ========= ========= =========
multiple of 4        4.27      8.53      10.67
1,024 (reset value)  4.27      8.53      10.67
45                   4.00      8.00      10.00
41                   3.98      7.95      9.94
10                   3.56      7.11      8.89
==================== ========= ========= =========

The rate of 8.0 bits a cycle per stream therefore holds at 2 units for
frames of at least 45 words or of a multiple of 4 words, and the
workload uses such frames. At 1 unit the goal is restated as 4.0 and at
3 units it is met with a margin. An expansion stalls the engine for 10
cycles, which only happens while a stream is re-keyed. The workload run
prints ``FIGURE stream_bits_per_cycle``, the accepted upstream bits per
cycle over a steady window after the FIFOs have filled.

8.6 Latency
-----------

A word accepted at edge T is presented on both links from edge T+4,
after the input, plaintext, transit and ciphertext registers and the
output register of the skid buffer, and the sinks take it at edge T+5.
The latency of 4 cycles is counted from acceptance to presentation,
against a limit of 5. Because ``up_ready`` requires the keystream to be in
the prefetch registers before a word is accepted, no accepted word waits
for keystream, and the latency is the same for every word except the
frame start held after an alignment error. The workload run prints
``FIGURE latency_cycles``.

8.7 Peak load
-------------

The peak load is 1.25 times the higher of the full-rate workload and a
concurrent BIST of all ten macros. The macro figures come from the
macros' datasheets at the typical corner (1.2 V, 25 C): 56.8 pJ per
access of a 64x64 macro and 72.56 pJ per access of a 256x64 macro. The
logic is estimated with 10 fJ per toggle (cell and about 8 fF of pin and
wire at 1.2 V), 0.75 toggles a cycle for each engine cell (random data
and glitches in the XOR network), 0.1 for other cells, 15 fJ per flop per
clock, and 40 pF of clock network. Every figure in the table is therefore
an estimate.

================================ ==================== ====================
Load at 140 MHz                  Workload (mW)        BIST (mW)
================================ ==================== ====================
Key-store macros                 31.8 (4 reads a      31.8 (4 every cycle)
                                 cycle)
FIFO macros                      8.1 (0.8 accesses a  61.0 (6 every cycle)
                                 cycle)
Engine logic                     11.5                 0 (stopped)
Flops                            8.4                  8.4
Clock network                    8.1                  8.1
Other logic, BIST compare        2.8                  1.0
Total                            70.7                 110.3
Peak, x 1.25                     88.4                 137.9
Current per rail at 1.2 V        74 mA                115 mA
================================ ==================== ====================

The concurrent BIST sets the peak load: 137.9 mW, 115 mA per rail. Macro
leakage is below 1.5 uW each at the slow corner and is left out.

8.8 IR drop and current density
-------------------------------

The limits at peak load are a static drop within 2% of the supply on
each rail (24 mV at 1.2 V), and a current density under 70% of the DC
limit of the technology LEF on every strap and via. The block's 2% is
its own share, measured from the taps, and the chip grid above the taps
has its own. The sign-off limit of the specification is 1.6% at 1.25
times the workload's power (74 mA). If the drop scaled with the current,
24 mV at 115 mA would equal 15.4 mV (1.28%) at 74 mA, so the BIST peak
governs and the grid is sized for it. Both loads are analysed.

The DC limits of the technology LEF and the 70% figures are given below.
Wire limits are per micron of width. The cut-layer figures are applied
per cut, as the kit intends them. Read per square micron of cut, a
minimum Via1 would carry 14 uA against 160 uA for a minimum Metal1 line
of the same stack, which no kit intends. The stricter reading is still
reported by the current-density check for information.

============== ================ ============ ==============================
Layer          LEF limit        70%          Per square micron reading
============== ================ ============ ==============================
TopMetal2      16 mA/um         11.2 mA/um
TopVia2        10 mA a cut      7 mA         5.67 mA (0.9 um cut)
TopMetal1      15 mA/um         10.5 mA/um
TopVia1        1.4 mA a cut     0.98 mA      0.17 mA (0.42 um cut)
Metal5         2 mA/um          1.4 mA/um
Via1 to Via4   0.4 mA a cut     0.28 mA      0.010 mA (0.19 um cut)
Metal1         1 mA/um          0.7 mA/um
============== ================ ============ ==============================

With 115 mA per rail on five taps the even share is 23 mA a tap. Sized
for twice that share (46 mA), a TopMetal2 tap strap must be at least
4.1 um wide, so straps of 5 um carry up to 56 mA without the wider
spacing rule for TopMetal2, and each tap lands on TopMetal1 through at
least 9 TopVia2 cuts. A 256x64 macro draws 10.6 mA at the BIST peak,
which needs at least 11 TopVia1 cuts from TopMetal1 to its Metal5
stripes and 38 Via4 cuts to its Metal4 pins (62 and about 1,050 under
the stricter reading).

A sheet estimate of the drop treats the two top layers as one sheet and
each tap as a point source spreading into a half plane. With 10 um
straps at 100 um pitch on both layers the sheet is 0.086 ohm a square,
which gives about 2.9 mV of spreading at 23 mA a tap and 0.8 mV across
the uniformly loaded span, under 4 mV in all. At 200 um pitch it is under
8 mV. Either leaves a wide margin on 24 mV, and the analysis of the
routed grid decides.

9. ROUND_UNITS choice
=====================

``ROUND_UNITS`` (1 to 3, planned 2) moves the size most. The S-box
circuit is fixed first, by the placed timing (section 8.1), which gave
the table mapped by synthesis. The value whose synthesized count is
nearest 31,000 cells is then chosen among those that meet the throughput
goal of the specification's limits (at least 8.0 bits a cycle per
stream, section 8.5). The RTL supports all three values. At 3 units the
key cache of the third unit holds 3 streams x 3 round keys x 128 bits,
about 1,150 flops, and at 1 or 2 units it does not exist.

The synthesized counts of the three values with the table S-box are
listed below. Each is the full block after flat synthesis to the slow
corner, before scan insertion, with ties and buffers included (make
synth with ``ROUND_UNITS`` set, on the RTL of the commit that set the
table S-box). The counts of the earlier depth-16 tower-field S-box are
given for comparison.

============= ============ ================== ================== ==================
ROUND_UNITS   Rate per     Cells, table       Cells, table,      Cells, depth-16
              stream       S-box              without buffers    S-box
              (bits/cycle)                    and ties
============= ============ ================== ================== ==================
1             4.27         35,399             27,273             22,485
2             8.53         46,138             35,544             25,561
3             10.67        95,557             46,014             30,887
============= ============ ================== ================== ==================

The count of 1 unit is nearest 31,000, but its rate is below the goal,
so ``ROUND_UNITS`` is 2. At 3 units synthesis adds about 47,700 buffers
to the wider engine, so its count is not comparable. The 2-unit count is
above the planned 31,000 by half, because every table S-box maps to about
640 cells against about 150 for the depth-16 circuit. The cell ceiling
of the specification's limits (62,000) holds.

10. Status
==========

The figures in sections 8.1, 8.3, 8.7 and 8.8 are derived from the kit's
Liberty, the macros' datasheets and hand calculation. The measured
figures of the block, with the run that produced each, are kept with the
run records. The routed runs confirm the key-read margin, the early
macro clocks and the grid at peak load. They also showed two faults of
the first implementation, which are now removed: the depth-16 S-box
missed the round path by more than 5% of the period after the clock
tree, so the S-box is the table of section 8.1, and at three round units
the third unit's round-key cache did not fit the key bands of section
8.4, which the count of section 9 no longer builds. The results of the
review of the design are kept in *Ochre-HRC cipher block: design
review*.

11. Revisions
=============

The block is built by the project's flow from the RTL of its latest
revision. The revisions are told apart by ``REVISION`` (*Ochre-HRC cipher
block: interface*, section 5.4).

============ ========= ==============================================
Revision     Release   Content
============ ========= ==============================================
0            1.2       the block of sections 1 to 9
1            1.3       next frame numbers and ``REVISION``
2            1.4       revision 1 with three rules of the interface kept
3            1.5       revision 1 with five rules of the interface kept
4            1.6       revision 1 with every rule of the interface kept
============ ========= ==============================================

11.1 Revision 1
---------------

Revision 1 lets link software read each stream's frame number, so that
after an alignment error it can compare the block's count with a
downstream receiver's and resynchronize. Each stream gets the read-only
registers ``NEXT_FRAME_LO`` (offset 0x2C) and ``NEXT_FRAME_HI`` (0x30),
and a global read-only register ``REVISION`` (0x0014) is added. Their
behaviour is given in the interface document, sections 5.3 and 5.4.
``ID`` keeps its value, because software and the testbench take
``ROUND_UNITS`` from ``ID[7:0]``.

The registers read the counter logic's existing next-frame register, so
no flop, port, clock, mode, macro or scan chain is added. Only the next
state of the core's read-data register changes.

11.2 Revisions 2 to 4
---------------------

Revisions 2 to 4 keep the registers of revision 1, and ``REVISION``
reads the revision number. Revision 4 differs from revision 1 in the
three details of the RTL below. Revision 3 differs from revision 4
only in setting ``STATUS[3]`` from the stream's enable rather than its
registered state, as every earlier revision does. Revision 2 has the
core reset of the third detail and breaks two more rules in the other
two. Section 5.4 of the interface document lists the rules that each
revision breaks.

* The fuse loader changes ``fuse_addr`` only when it starts a word, after
  it has sampled ``fuse_ack`` low (interface, section 4, rule 1). The
  word started is the next one after a capture and word 0 otherwise. One
  flop records the capture, and test mode clears it while the constant
  is not loaded, so the loader reads the constant again from word 0
  whichever of ``test_mode`` and ``fuse_ack`` falls first.
* A word takes the stream states of one moment. Stream starts, the set
  of streams that a held frame start waits for and the ``STATUS[3]``
  flags that an alignment error sets follow the registered stream
  states, so a word that advances in the cycle in which a BIST run or a
  write disables streams takes the states from before the disable: the
  running streams and the waiting streams with block 0 ready are applied
  (interface, sections 7.1, 7.4 and 10). An early frame start that
  causes an error in that cycle sets ``STATUS[3]`` of every stream that
  was enabled before the disable, and is held if one of them was running
  (interface, section 7.3). A held frame start leaves in that cycle only
  if block 0 of every stream it waits for is ready. Otherwise it waits
  for the streams that are still enabled, so after a BIST entry it
  leaves with no stream applied (interface, sections 7.3 and 9).
* The round registers of the engine (128 flops per round unit) and the
  core's copies of the register command (49 flops) take the core reset,
  so the read-data register is the only ``clk`` register without one
  (section 6.3).
