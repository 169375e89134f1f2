==========================================
Ochre-HRC cipher block: integration
==========================================

1. Design
=========

The block ``hrc_cipher`` is the HDCP 2.3 repeater cipher of an automotive
display serializer in IHP SG13G2. It decrypts the upstream stream and
re-encrypts every word for two downstream links, each stream in AES-128
counter mode under its own session key, with one shared engine, four
64x64 key macros and three keystream FIFOs of two 256x64 macros each. The
core clock ``clk`` runs at 140 MHz, and the register port has its own
clock ``reg_clk`` at 50 MHz, asynchronous to ``clk``. The block has three
modes: functional (``func``), scan shift (``shift``, both clocks at
20 MHz) and memory BIST (``bist``, at the core clock). It is one flat
level of 46,621 cells after synthesis (49,182 placed in the final
database of run r18a, release 1.6) and ten SRAM macros, on a rectangular
outline of 2,455.20 x 1,534.68 um (1.6:1, 3.768 mm\ :sup:`2`) with a keep-out for
the fuse bank at the north-east corner. It has one supply, VDD at 1.2 V
and VSS. Signals use Metal1 to Metal5, and the grid TopMetal1 and
TopMetal2. The ports, registers and cycle rules are given in *Ochre-HRC
cipher block: interface*, and the architecture in *Ochre-HRC cipher
block: specification*.

2. Pins
=======

Coordinates in this document are in um from the lower-left corner of the
die. Pins are 0.20 x 0.72 um shapes at the die edge, on Metal2 on the
north and south edges and on Metal3 on the west and east edges, at least
two tracks apart (0.96 um on Metal2, 0.84 um on Metal3).

The floorplan stage gives each port group a region on one edge and keeps
the group together there in name order. The pin placer chooses where in
the region the group sits, and no later stage moves a pin. A later run
can therefore move a group within its region, but not out of it or to
another edge. The regions of the west and east groups are the logic bands
of FIFO 0, 1 and 2 between their two macros. The north regions are shares
of the 1,599.84 um of core width west of the keep-out, and the test
region is 400 um centred on the south edge.

The groups, the range of their pin centres in run r05 and the region that
the flow allows are listed below. The range is in y on the west and east
edges and in x on the north and south edges.

================= ============================== ===== ====== ====================== ======================
Group             Ports (pins)                   Edge  Layer  Run r05 (um)           Region (um)
================= ============================== ===== ====== ====================== ======================
Upstream          ``up_*`` (35)                  west  Metal3 y 239.40 to 267.96     y 136.08 to 268.38
Downstream 0      ``dn0_*`` (35)                 east  Metal3 y 224.28 to 252.84     y 136.08 to 268.38
Downstream 1      ``dn1_*`` (35)                 east  Metal3 y 598.92 to 627.48     y 510.30 to 642.60
Register port     ``reg_req``, ``reg_we``,       north Metal2 x 816.00 to 894.72     x 95.35 to 895.27
                  ``reg_addr``, ``reg_wdata``,
                  ``reg_ack``, ``reg_rdata``
                  (83)
Clocks and resets ``reg_clk``, ``reg_rst_n``,    north Metal2 x 1,131.84 to 1,134.72 x 975.26 to 1,135.25
                  ``clk``, ``rst_n`` (4)
Fuse bus          ``fuse_*`` (36)                north Metal2 x 1,288.32 to 1,321.92 x 1,263.24 to 1,583.20
Test and BIST     ``test_mode``, ``scan_en``,    south Metal2 x 1,220.16 to 1,239.36 x 1,027.60 to 1,427.60
                  ``bist_en``, ``bist_done``,
                  ``bist_fail``, ``scan_in``,
                  ``scan_out`` (21)
================= ============================== ===== ====== ====================== ======================

Within a group the pins are in name order, or in the order of the table
where it names the ports, each bus from bit 0 up. In run r05 that order
runs from west to east and from south to north (``up_data[0]`` at the
south end of the upstream group and ``up_valid`` at its north end).

3. Clocks
=========

The two clocks and their periods in each mode are listed below.

=========== ========== ========== ========== ==============================
Clock       ``func``   ``bist``   ``shift``  Domain
=========== ========== ========== ========== ==============================
``clk``     7.142 ns   7.142 ns   50 ns      the core, BIST included
``reg_clk`` 20 ns      20 ns      50 ns      the register-port front end
=========== ========== ========== ========== ==============================

The insertion delay is the clock arrival from the block's clock pin to
the clock pins of its registers. The chip must balance its tree to these
figures. A chip register that launches into or captures from a port of
the block must see its clock edge at the block's mean register arrival
of that clock, because every port budget of section 6 counts from that
arrival. The ten macro clock pins are clocked ahead of the registers
on purpose (*Ochre-HRC cipher block: specification*, section 7.2) and are
not counted in the mean.

The insertion delays of run r18a, revision 4 (release 1.6), are listed
below, from the final database, extracted with the kit's rules. The slow
corner is 1.08 V and 125 C, the typical corner 1.2 V and 25 C, and the
fast corner 1.32 V and -40 C (-55 C for the macros). The minimum and
maximum come from the flow, which reports the slow and fast corners, and
the means come from the sign-off run. ``up_ready`` is clocked 0.32 ns
after the mean at the slow corner on purpose (its input path from
``dn0_ready`` and ``dn1_ready``, *Run r12: release 1.1 build*, section
2, and *Run r16: revision 3 from the RTL*, section 3). It is the one
port register that the chip sees late, within the 0.5 ns that the port
budgets allow. The maximum below is a BIST address register of a key
bank, which no port sees (*Run r18: revision 4 from the RTL*, section
2).

=========== ======== ========= =========== ========== ========== ======
Clock       Corner   Registers Mean (ns)   Min (ns)   Max (ns)   Run
=========== ======== ========= =========== ========== ========== ======
``clk``     slow     4,914     2.149       2.010      3.018      r18a
``clk``     typical  4,914     1.329       not        not        r18a
                                           reported   reported
``clk``     fast     4,914     0.867       0.790      1.126      r18a
``reg_clk`` slow     88        0.514       0.511      0.519      r18a
``reg_clk`` typical  88        0.318       not        not        r18a
                                           reported   reported
``reg_clk`` fast     88        0.208       0.206      0.210      r18a
=========== ======== ========= =========== ========== ========== ======

The mean of ``clk`` at the slow corner was 2.411 ns in release 1.0 (run
r10c) and 2.582 ns in release 1.1 (run r12c), whose register tree waited
1.3 ns in twelve delay buffers for the gated trees. It was 2.103 ns in
release 1.3 (run r14d), 2.140 ns in release 1.4 (run r15a) and 2.136 ns
in release 1.5 (run r16a). The tree of release 1.2 and later is built
in parts and balanced at its gates and register subtrees (*Run r13: release
1.2, area and clock-tree work*, section 2.3). A register's clock passes
the trunk from the clock pin to the core's centre (0.57 ns at the slow
corner in run r13b), then the main tree or a feed with its band root or
register tree (to about 1.4 ns), and then a gate with its leaf, or a leaf
behind its balancing chain (about 0.6 ns). The balancing target is the
arrival that all but 5% of the registers reach without a chain, so the
mean of 2.14 ns sits above the 2.0 ns that was aimed at. What holds it
there is the depth of the main tree below the trunk (four levels of
buf_8) and the single-strength clock gate, which drives one buffer ahead
of its leaves.

4. Resets
=========

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own clock domain, so the logic leaves reset
on the second rising edge of its clock after the port rises. While
``test_mode`` is 1 the synchronizers are bypassed and each port drives its
reset directly. The reset ports are timed only as wires (7.142 ns from
the port, 10 ns in shift) without a hold check, so the chip can drive
them from any clock or none.

What each reset does alone is summarized below. The minimum lengths apply
to each reset alone and to both together.

============= ============== ===================================== ============================
Reset         Minimum low    Alone, it clears                      Outputs while low
============= ============== ===================================== ============================
``rst_n``     60 ns (9       every ``clk`` register but the core's ``up_ready``,
              ``clk``, 3     read-data register: keys, round-0     ``dn0_valid``,
              ``reg_clk``    keys, the engine's round registers,   ``dn1_valid``, ``fuse_req``,
              cycles)        IVs, counters, frame numbers, stream  ``bist_done``, ``bist_fail``
                             states, keys valid, FIFO pointers,    low
                             the data path, the core's copies of
                             the register command, the fuse
                             constant and the BIST status
``reg_rst_n`` 28.6 ns (4     the front end's request and           ``reg_ack`` low,
              ``clk``, 2     acknowledge state, ``reg_ack`` and    ``reg_rdata`` 0
              ``reg_clk``    ``reg_rdata``
              cycles)
============= ============== ===================================== ============================

Two registers have no reset, so that a reset of one side never changes a
value that the other side is sampling: the core's read-data register
(32 flops) and the front end's holding register for the address,
direction and write data (49 flops).

A core reset alone leaves the front end as it is. The downstream valid
signals fall at the assertion without a handshake, and the words inside
the block are lost, so the link logic must take a core reset as the end
of every transfer. After the release every stream is disabled with keys
invalid, a BIST run in progress is abandoned, and the fuse loader reads
the constant again. A fuse request that falls before ``fuse_ack`` rises
is withdrawn, and the bank never raises ``fuse_ack`` for it. The macros
keep their contents, but nothing that refers to them survives, so
software must load keys and enable streams again, after
``FUSE_STATUS[0]`` is set. A register request made during
the reset is held and carried out after the release.

A register-port reset alone leaves the core as it is, so streams, keys
and traffic continue. The host must keep ``reg_req`` low until
``reg_rst_n`` has risen. A transfer caught by the reset is carried out
entirely or not at all, and the host repeats it if it needs it. The
detailed rules are given in *Ochre-HRC cipher block: interface*,
sections 2.2 to 2.4.

5. Test
=======

5.1 Test controls
-----------------

The test controls take the values below in each mode. ``test_mode`` and
``scan_en`` are static in every mode and are held by case analysis in
timing.

============= ======== ========= ======== ==============================================
Port          ``func`` ``shift`` ``bist`` Effect of 1
============= ======== ========= ======== ==============================================
``test_mode`` 0        1         0        resets bypass their synchronizers, every macro
                                          is idle, the fuse loader is idle with
                                          ``fuse_req`` low
``scan_en``   0        1         0        every flop takes its scan input and every
                                          clock gate is open
``bist_en``   0        0         1        a level that starts a BIST run, synchronized
                                          to ``clk``
============= ======== ========= ======== ==============================================

Capture (``test_mode`` 1, ``scan_en`` 0) is not constrained as a mode of
its own, so capture clocks should be given at the shift period.

5.2 Entry to test
-----------------

Scan can read every flop, including the fuse constant and any key loaded
before ``test_mode`` rose. The chip's test controller must therefore
assert ``rst_n`` and ``reg_rst_n`` on entry to test mode, each for at
least its minimum length, before the first shift clock (*Ochre-HRC cipher
block: specification*, section 6.3). Both resets must also be asserted on
leaving test mode, because scan leaves every register in an arbitrary
state.

After both resets every flop holds its reset value except the two
registers without reset (section 4). The core's read-data register keeps
the last value read, which is never key material because the keys are
write-only. The front end clears its write data to 0 after every
completed write, so the holding register keeps a key word only from a
write that ``reg_rst_n`` caught. The macros keep their round keys and
keystream, but every macro is idle while ``test_mode`` is 1, so their
contents never reach a scan flop. The final netlist of run r18a was
simulated through this sequence in two cases, after traffic with stream
0 running and during a ``KEY0`` write. In both cases each of the 5,002
flops shifted out at its reset value except the 81 flops of those two
registers, and in the second case the caught key word was found only in
the holding register.

5.3 Scan chains
---------------

Every flop is a scan flop. The chains of run r18a (release 1.6) are
listed below. They are stitched by placement, so their order is that of
the final run and their lengths follow its netlist.

======== =========== =============== ================ ===================
Chain    Clock       Input           Output           Flops (run r18a)
======== =========== =============== ================ ===================
0        ``reg_clk`` ``scan_in[0]``  ``scan_out[0]``  88
1 to 7   ``clk``     ``scan_in[n]``  ``scan_out[n]``  702 each
Total                                                 5,002
======== =========== =============== ================ ===================

Shift runs with both clocks at 20 MHz, and the longest chain takes 702
shift clocks.

5.4 Memory BIST
---------------

A BIST run tests all ten macros at once through their BIST ports with
March C- and four data backgrounds, at the core clock. It proceeds as
follows:

1. With ``test_mode`` at 0 and the core out of reset, the chip raises
   ``bist_en`` and holds it high.
2. The block disables every stream, flushes every FIFO, clears every keys
   valid flag and abandons any key expansion. It lets the engine drain,
   then switches the macros to their BIST ports with idle cycles before
   and after the switch.
3. The March test runs for 10,240 operation cycles (about 73 us).
4. The macros switch back, and ``bist_done`` rises within 11,000 ``clk``
   cycles of the synchronized rise of ``bist_en``, with ``bist_fail`` set
   if any macro failed. ``BIST_STATUS[25:16]`` gives the flag of each
   macro.
5. The chip lowers ``bist_en``. The core then resumes with every stream
   disabled and keys invalid, and software loads keys again.

``bist_done`` and ``bist_fail`` hold until the next run or a core reset.
A run, once started, always completes, and a core reset abandons it.
During a run the register port stays available, and upstream words pass
to both links unchanged because no stream runs. ``bist_en`` must be low
while ``test_mode`` is 1.

6. Port budgets
===============

The block is timed with the external delays below at the slow and fast
corners. Each budget counts from the mean clock arrival at the block's
registers (section 3). The reference of every input and output delay is
the clock pin of the register whose arrival is nearest the mean at every
corner, not the clock port. An input delay is the time the chip takes
from that edge to the pin, and an output delay the time the chip needs
from the pin to its capturing register, setup included. Every minimum
delay is 0 ns, so the block meets hold against an external path of zero
delay.

================== ===================================== =========== ========== ======== ========
Interface          Ports (inputs / outputs)              Clock       Modes      Input    Output
                                                                                max (ns) max (ns)
================== ===================================== =========== ========== ======== ========
Upstream           ``up_valid``, ``up_data``,            ``clk``     func, bist 2.9      2.9
                   ``up_sof`` / ``up_ready``
Downstream         ``dn0_ready``, ``dn1_ready`` /        ``clk``     func, bist 3.6      3.6
                   ``dn0_valid``, ``dn0_data``,
                   ``dn0_sof`` and the same of ``dn1_``
Fuse bus           ``fuse_ack``, ``fuse_rdata`` /        ``clk``     func, bist 2.6      2.6
                   ``fuse_req``, ``fuse_addr``
Register port      ``reg_req``, ``reg_we``,              ``reg_clk`` func, bist 9.0      9.0
                   ``reg_addr``, ``reg_wdata`` /
                   ``reg_ack``, ``reg_rdata``
Scan chain 0       ``scan_in[0]`` / ``scan_out[0]``      ``reg_clk`` func, bist 2.9      2.9
Scan chains 1 to 7 ``scan_in[7:1]`` /                    ``clk``     func, bist 2.9      2.9
                   ``scan_out[7:1]``, ``bist_done``,
                   ``bist_fail``
Shift              every clocked port above              its clock   shift      10.0     10.0
================== ===================================== =========== ========== ======== ========

The electrical conditions and the remaining constraints at the boundary
are listed below.

=============================== ==========================================================
Item                            Constraint
=============================== ==========================================================
Driver of every input           ``sg13g2_buf_4``, output ``X``
Load on every port              10 fF
Uncertainty, every clock        0.2 ns setup, 50 ps hold
On-chip variation               5% early and late, on cells and nets
``rst_n``, ``reg_rst_n``        7.142 ns from the port (10 ns in shift), no hold check
``bist_en``                     0 in ``func``, 1 in ``bist``, 10 ns from the port in
                                ``shift`` with no hold check
``test_mode``, ``scan_en``      static, set by mode (section 5.1)
=============================== ==========================================================

No path runs combinationally from an input port to an output port, except
that ``test_mode`` forces ``fuse_req`` low.

7. Supply
=========

Each rail is fed from the chip grid by five TopMetal2 taps, three on the
south edge and two on the north edge west of the keep-out, and these are
the only sources in the block's IR analysis. The TopMetal2 straps run east
to west, 5 um wide at a 20 um pitch with VDD and VSS alternating, and the
outermost strap at both edges is VDD. A tap is a TopMetal2 stub, 20 um
wide, that runs from the outermost strap of its rail to the die edge, and
its pin covers the whole stub. The chip connects to every tap on
TopMetal2 from the die edge.

The taps are placed in pairs. The VDD tap of a pair is centred at 17%, 50%
or 83% of the die width on the south edge, or at 25% or 75% of the
distance from the west edge to the keep-out on the north edge. The VSS tap
is centred over the first VSS TopMetal1 strap east of the VDD tap whose
gap in the outer VDD strap holds no VDD TopMetal1 strap, 33 to 77 um east
of the VDD tap. The VSS stub crosses the outer VDD strap through a 30 um
gap, which leaves 5 um on each side of the stub, the wide-line space of
TopMetal2 (rule TM2.bR of the *SG13G2 Layout Rules*, section 5.25). The
outer VDD strap so keeps every TopVia2 array and is fed on both sides of
each VDD tap. A first placement, with each VSS tap 25 um east of its VDD
tap, put the gaps beside the VDD taps and took three VDD TopVia2 arrays,
and the static VDD drop of run r11a rose to 1.69%. No TopMetal2 of one rail lies between the die edge and a tap
of the other, so each tap is reached from its own edge without crossing
the other rail. The floorplan check fails a tap whose path from the die
edge through the pin, 2 um wider than the pin on each side, holds
TopMetal2 of the other rail.

The pins, the gaps and the feed points below were written by the
power-grid stage of the present flow and are those of run r18a (release
1.6), the same as in release 1.5, and the static drop at the bounding
load is 1.453% on VDD and 1.121% on VSS (limit 1.6%). The feed point is
where a tap joins its strap, and the stage writes it to its report of
source points for the IR analysis.

======= ====== ===================== ===================== ===================== ======================
Rail    Edge   Pin x (um)            Pin y (um)            VDD strap gap x (um)  Feed point x, y (um)
======= ====== ===================== ===================== ===================== ======================
VDD     south  407.38 to 427.38      0.00 to 20.12         none                  417.38, 17.62
VSS     south  470.36 to 490.36      0.00 to 30.12         465.36 to 495.36      480.36, 27.62
VDD     south  1,217.60 to 1,237.60  0.00 to 20.12         none                  1,227.60, 17.62
VSS     south  1,250.36 to 1,270.36  0.00 to 30.12         1,245.36 to 1,275.36  1,260.36, 27.62
VDD     south  2,027.82 to 2,047.82  0.00 to 20.12         none                  2,037.82, 17.62
VSS     south  2,090.36 to 2,110.36  0.00 to 30.12         2,085.36 to 2,115.36  2,100.36, 27.62
VDD     north  393.80 to 413.80      1,515.12 to 1,534.68  none                  403.80, 1,517.62
VSS     north  470.36 to 490.36      1,505.12 to 1,534.68  465.36 to 495.36      480.36, 1,507.62
VDD     north  1,201.40 to 1,221.40  1,515.12 to 1,534.68  none                  1,211.40, 1,517.62
VSS     north  1,250.36 to 1,270.36  1,505.12 to 1,534.68  1,245.36 to 1,275.36  1,260.36, 1,507.62
======= ====== ===================== ===================== ===================== ======================

Release 1.0 (run r10c) was built before this tap design. Its taps are
20 x 5 um pins on the outermost strap of each rail, so its VSS taps lie on
the second strap from each edge, behind the VDD strap, and fail the
floorplan check.

The peak load is 1.25 times the higher of the full-rate workload and a
concurrent BIST of all ten macros, and the BIST sets it. The peak load
and the grid's results at that load in run r18a are listed below. The
flow does not report the current of each tap.

=================================== ======================================== ======
Figure                              Value                                    Run
=================================== ======================================== ======
Peak load, typical corner, estimate 168.6 mW, 140.5 mA a rail                r18a
Static IR drop at peak load         19.43 mV VDD, 15.20 mV VSS               r18a
Current density at peak load        0.58 of 70% of the LEF limit (TopVia2)   r18a
=================================== ======================================== ======

The limit of 2% of the supply (24 mV) on each rail is the block's own
share of the IR budget, measured from the taps. The drop of the chip grid
from its supply to the taps adds to it, so the chip must budget its own
grid for the sum, and the 4.57 mV (VDD) and 8.80 mV (VSS) left below
the limit in run r18a stay with the block.

8. Keep-out
===========

The fuse bank is placed by the chip in the north-east corner of the
block's outline, next to its pad, and the block leaves that corner
empty. The keep-out of run r05 is described below.

=========================== ==========================================================
Item                        Value
=========================== ==========================================================
Box                         x 1,615.20 to 2,455.20 um, y 861.84 to 1,534.68 um, up to
                            the north and east die edges
Size                        840.00 x 672.84 um, 15.0% of the outline
Routing obstructions        Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1
Placement                   blocked for cells and macros
TopMetal2                   not obstructed
Block content               none (no cell, signal wire, supply strap or via)
=========================== ==========================================================

The specification does not say what may cross the keep-out. The
obstructions reserve Metal1 to TopMetal1 for the fuse bank and its
wiring, and the block's own TopMetal2 straps stop short of the corner,
so the chip may route over it on TopMetal2 only. In run r05 the fuse
pins sit on the north edge about 293 um west of the keep-out, so the
fuse bus runs outside the block between the bank and the pins, within
the 2.6 ns budgets of section 6.

9. Sign-off figures
===================

Release 1.6 is revision 4, built by the project's flow from the RTL and
signed off by the configuration ``hrc_cipher`` (section 11). The sign-off
figures of run r18a are listed below, with the worst of the three modes
at each corner. The record run and the release run on that build read
SIGNOFF PASS (29 and 30 checks, the lock compared), and so did ``make
signoff`` at the record's commit, in which the floorplan check, the
scan, BIST, four-state and reset simulations, the IR-drop and
current-density analysis, the TopMetal2 spacing check and the SRAM
input-slew check also passed on the same final database.

================================== =========== ================================ ======
Figure                             Limit       Value                            Run
================================== =========== ================================ ======
Setup slack, slow corner           >= 0        +0.114 ns                        r18a
Setup slack, typical corner        >= 0        +1.370 ns                        r18a
Setup slack, fast corner           >= 0        +2.070 ns                        r18a
Hold slack, slow corner            >= 0        +0.074 ns                        r18a
Hold slack, typical corner         >= 0        +0.045 ns                        r18a
Hold slack, fast corner            >= 0        +0.037 ns                        r18a
Port skew                          <= 0.5 ns   0.320 ns (``up_ready``, slow)    r18a
Clock skew, ``clk``, slow corner   none        1.008 ns                         r18a
Clock-pin slew, typical corner     <= 150 ps   98.1 ps                          r18a
Slew, capacitance and fanout       Liberty     0 pins over                      r18a
Worst SRAM input slew, slow        0.5952 ns   0.5363 ns (9.9% under)           r18a
Power, bounding load               none        145.1 mW                         r18a
Static IR drop, bounding load      <= 1.6%     1.453% VDD, 1.121% VSS           r18a
Static IR drop, peak load          <= 24 mV    19.43 mV VDD, 15.20 mV VSS       r18a
Antenna                            clean       0 nets over                      r18a
DRC                                clean       clean                            r18a
LVS                                clean       clean                            r18a
================================== =========== ================================ ======

The standard cells and the area of the final database of run r18a are
summarized below. Release 1.5 (run r16a) had 48,271 cells on 732,021
um2, release 1.4 (run r15a) 48,526 cells on 734,930 um2, release 1.2 (run r13b) 48,124 cells on 729,108 um2, and release
1.1 (run r12c) 796,589 um2.

==================================================== ============
Figure                                               Value
==================================================== ============
Standard cells                                       49,182
Placement and repair buffers among them              8,571
Hold buffers among them                              173
Standard-cell area                                   740,028 um2
Macro area                                           761,040 um2
Utilization, cells and macros, core less keep-out    0.487
Utilization after repair, floorplan check (<= 0.49)  0.483
==================================================== ============

Release 1.1 (run r12c, commit be968ad) passed the sign-off command but
failed the project's own bound on utilization after repair (0.502
against 0.49). Release 1.0 (run r10c, commit 0d3123d) was not signed off: setup missed
by 0.620 ns at the slow corner, one clock pin reached 152.3 ps of slew at
typical, and 13 slew and 1 capacitance pins were over at the slow corner.

10. Hand-off views
==================

``make handoff`` writes the views below into ``$(FLOW)/handoff/`` from the final
database of a flow directory, and then reads each one back with the tool that
consumes it. The views of release 1.6 are those of run r18a. The target fails
on any error, and on any warning other than ORD-2011 (a LEF master without a
Liberty cell), which is expected because the netlist read-back loads the LEF
views only. On run r18a every view read back without fault, and the models'
mean clock-to-output was 2.302 ns slow, 1.433 ns typical and 0.946 ns fast.

.. list-table:: Hand-off views and their read-back
   :header-rows: 1
   :widths: 18 30 16 36

   * - View
     - File
     - Corner
     - Read back by
   * - Layout
     - ``hrc_cipher.gds``
     - none
     - KLayout (one top cell ``hrc_cipher``, no empty cell)
   * - Abstract
     - ``hrc_cipher.lef``
     - none
     - OpenROAD ``read_lef`` after the kit's technology, cell and SRAM LEF
   * - Netlist
     - ``hrc_cipher.v``
     - none
     - OpenROAD ``read_verilog``, ``link_design``, and OpenSTA against Liberty
   * - Netlist with supplies
     - ``hrc_cipher_pg.v``
     - none
     - OpenROAD ``read_verilog``, ``link_design`` (every supply pin connected)
   * - Timing model
     - ``hrc_cipher_slow.lib``
     - slow, 1.08 V, 125 C
     - OpenSTA ``read_liberty``, alone
   * - Timing model
     - ``hrc_cipher_typ.lib``
     - typical, 1.20 V, 25 C
     - OpenSTA ``read_liberty``, alone
   * - Timing model
     - ``hrc_cipher_fast.lib``
     - fast, 1.32 V, -40 C
     - OpenSTA ``read_liberty``, alone
   * - Parasitics
     - ``hrc_cipher_slow.spef``
     - slow (capacitance x1.12)
     - OpenSTA ``read_spef`` on ``hrc_cipher.v``
   * - Parasitics
     - ``hrc_cipher_fast.spef``
     - fast (capacitance x0.88)
     - OpenSTA ``read_spef`` on ``hrc_cipher.v``
   * - Constraints
     - ``hrc_cipher_func.sdc``
     - all
     - OpenSTA ``read_sdc``, ``report_checks`` at slow and fast
   * - Constraints
     - ``hrc_cipher_shift.sdc``
     - all
     - OpenSTA ``read_sdc``, ``report_checks`` at slow and fast
   * - Constraints
     - ``hrc_cipher_bist.sdc``
     - all
     - OpenSTA ``read_sdc``, ``report_checks`` at slow and fast

The timing models are written for the functional mode. A BIST model is written
as ``hrc_cipher_bist_CORNER.lib`` only where its arcs differ from the functional
model at that corner, which was not the case for runs r05, r07, r10c,
r13b, r15a, r16a and r18a (375 arcs on 246 pins at every corner, equal in both
modes). The cells are
timed by the standard-cell Liberty of OpenROAD-flow-scripts' ihp-sg13g2
platform, which the sign-off command reads, and the SRAM macros by the kit's
Liberty, at -55 C at the fast corner while the cells are at -40 C.

11. Revision 4
==============

Release 1.6 is revision 4 of the block, built by the project's flow from
the RTL of revision 4 in run r18a and signed off by the configuration
``hrc_cipher``. It keeps the read-only registers of revision 1:
``NEXT_FRAME_LO`` and ``NEXT_FRAME_HI`` of each stream (offsets 0x2C and
0x30) read the number of the next frame the stream will begin, and
``REVISION`` (0x0014) reads 4, where release 1.5 reads 3, release 1.4
reads 2, release 1.3 reads 1 and release 1.2 reads 0 (*Ochre-HRC cipher
block: interface*, sections 5.3 and 5.4). ``ID`` is unchanged. Software
reads ``NEXT_FRAME_HI``, ``NEXT_FRAME_LO`` and ``NEXT_FRAME_HI`` again,
and repeats the three reads if the two values of ``NEXT_FRAME_HI``
differ.

Revision 4 keeps every rule of the interface. Its fuse loader and core
reset are those of release 1.5, and against release 1.4 it differs in
the cases below (*Ochre-HRC cipher block: specification*, section 11.2).
Only the last differs from release 1.5.

* The fuse loader holds ``fuse_addr`` after a capture until it samples
  ``fuse_ack`` low, and changes it only when it starts the next word
  (interface, section 4, rule 1). After test mode it reads the constant
  again from word 0, whichever of ``test_mode`` and ``fuse_ack`` falls
  first. Release 1.4 went on with the next word when ``test_mode`` fell
  while ``fuse_ack`` was still high.
* A word takes the stream states of one moment. A frame start accepted
  before the fourth rising edge of ``clk`` after ``bist_en`` rises
  starts the waiting streams whose block 0 is ready, beside the running
  ones (interface, sections 7.1, 7.4 and 10). Release 1.4 applied only
  the running streams to a word accepted at the third edge. A held frame
  start leaves in the cycle of a disable only if block 0 of every stream
  it waits for is ready. Otherwise it waits for the streams that are
  still enabled, so after a BIST entry it leaves with no stream applied
  (interface, sections 7.3 and 9).
* An alignment error sets ``STATUS[3]`` of the streams whose registered
  state is not disabled, the states that decide the hold of the frame
  start. An early frame start that meets the disable of the only running
  stream is either held with that stream's ``STATUS[3]`` set, or passed
  with latency 4 and the flag clear. Release 1.5 could hold the word and
  leave the flag clear (interface, sections 5.4 and 7.3).

For chip integration the change is as follows.

==================================== ==============================================
Item                                 Revision 4 against revision 3 (release 1.5)
==================================== ==============================================
Ports, pin shapes and pin order      unchanged
Pin positions                        unchanged (251 of 251 as in release 1.5)
Outline, keep-out, supply taps       unchanged
Clocks, modes and constraints        unchanged; the SDC views are written again
                                     from the new database
Fuse bus                             unchanged
Resets                               unchanged
Status flags                         ``STATUS[3]`` follows the registered stream
                                     state (above)
Scan chains and test procedure       5,002 flops on chains of 88 and 702 as in
                                     release 1.5 (section 5.3); procedure unchanged
Clock insertion                      new tree; ``clk`` mean 2.149 ns at the slow
                                     corner against 2.136 ns in run r16a; ``up_ready``
                                     0.320 ns after the mean (section 3)
Cells                                new database from the RTL, 49,182 placed
Layout, netlist, parasitics          new views from run r18a
Timing models                        new views, mean clock-to-output 2.302 ns
                                     slow against 2.309 ns in run r16a
Power and IR drop                    145.1 mW at the bounding load against 145.2 mW
                                     in run r16a (sections 7 and 9)
==================================== ==============================================
