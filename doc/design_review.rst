==========================================
Ochre-HRC cipher block: design review
==========================================

The architecture of ``hrc_cipher`` was checked before design work by
working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Each row below is a case that broke the
architecture as first planned, with its severity, the fix now in
*Ochre-HRC cipher block: specification* and *Ochre-HRC cipher block:
interface*, and the test or run that covers it. Rows R1 to R11 come from
the first reading and S1 to S5 from a second one.

1. Findings
===========

Testbench runs are named by their plusarg (``test=NAME``). A row stays
open until its run has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - RU1 computes round 10 at the slow corner. With the loop select and
       a round-10 bypass mux in the loop, xor2_1 at about 0.3 ns a level,
       0.39 ns scan setup and 0.45 ns clock-to-output, the round path
       comes to 7.5 ns against 7.142 ns.
     - high
     - The round-10 bypass leaves the loop (round key 10 stored as
       MixColumns(K10), InvMixColumns on the exit block). MixColumns and
       the key add form one XOR network with the S-box output layer. The
       budget is restated as 5.78 ns of logic and wire, and the fallback
       S-box order is fixed (lower-depth tower field, then a synthesized
       table), its count going into the ``ROUND_UNITS`` choice.
     - First placed timing at the slow corner with scan flops, clock
       gates, OCV and uncertainty (run record). ``test=kat``.
   * - R2
     - An early frame start at word 600 of a 1,024-word frame flushes
       FIFO 0 while a block of the old sequence is in the loop. It lands
       in the empty FIFO, every later word is one block late, and later
       frames raise no error. The frame-start word is already accepted
       and needs a block that is 15 to 25 cycles away.
     - high
     - Blocks in flight at a flush are dropped at the FIFO write with
       their entries returned (drop count, see S1). The first frame start
       after an error is held in the input register until its keystream
       is in the prefetch registers.
     - ``test=align``, checked word by word against the model.
   * - R3
     - Stream 1 is disabled for re-keying while stream 0 runs. Its
       keystream word counts as zero, so ``dn0`` carries the upstream word
       XOR stream 0's word, the decrypted content, until the next frame
       start after re-enabling.
     - high
     - Output rule: zero data on a link whose stream is not running while
       stream 0 is.
     - ``test=rekey`` (disable and re-key each downstream stream in
       mid-frame).
   * - R4
     - (a) The fuse answers slowly, load keys expands with a partly
       loaded constant and sets keys valid, and the entry stage later
       uses the full constant. (b) A new session key written to a running
       stream mixes the new round-0 key with the old rounds.
     - high
     - The key expander stores the round-0 key with the round keys. Load
       keys is refused until the constant is loaded. Key, IV, counter and
       load-keys writes to an enabled stream, and key writes during the
       stream's expansion, are refused and flagged.
     - ``test=regs`` (slow fuse bus, early load keys, writes to a running
       stream), ``test=rekey``.
   * - R5
     - Frame length 8, frame N carries 10 words. The counter moves to N+1
       at word 8, the frame start comes at word 10, and a restart on the
       next frame number gives N+2 while the source starts N+1. Later
       frames raise no error.
     - high
     - A word past the frame length without a frame start is an
       alignment error. After an error the next frame number is one more
       than that of the last frame start accepted.
     - ``test=align`` (frames one word short and two words long, then
       correct frames), ``test=frames``.
   * - R6
     - Stream 1 is enabled at cycle T during traffic. Its zero keystream
       counts as available, so a frame start accepted at T+1 starts its
       frame, while block 0 reaches the prefetch register at T+17 to
       T+24.
     - high
     - An enabled stream waits until its block 0 is in the prefetch
       register and runs from the next frame start.
     - ``test=rekey`` (enable in each of the 24 cycles before a frame
       start).
   * - R7
     - One round unit is about 4,700 cells. A 2-unit count above about
       33,400 picks 1 unit (4.27 bits a cycle per stream, below the 8.0
       goal), and one below about 28,600 picks 3 units, which four
       single-port macros cannot feed.
     - medium
     - None to the rule, which is part of the block's requirements (1 to
       3 units accepted with their rates). The S-box is fixed first, the
       RTL supports 1 to 3 units with a flop cache for the third unit's
       keys, and the throughput goal is restated for another count.
     - Synthesized count of each value in the specification, section 9
       (pending). ``test=workload`` at the chosen value.
   * - R8
     - ``reg_rst_n`` asserts 0.1 ns before the core samples a write. The
       front end's address and data flops clear inside the core's setup
       window and a wrong register is written.
     - medium
     - Only request and acknowledge state is reset. The holding registers
       on both sides have no reset. Each reset has a minimum length,
       derived in both clocks.
     - ``test=resets`` (each reset in each cycle of a register transfer,
       alone and together, at the minimum length).
   * - R9
     - A 90 um key band's mouth carries about 287 wires on Metal3 and
       Metal5 only (77% of the tracks), FIFO 1's band would be at 58%
       density, and DIN and BM need 1.05 ns of hold at the slow corner
       against 0.39 ns flop clock-to-output.
     - medium
     - Bands of 130 um (west column 885 um, east 735 um of 836 um). Early
       macro clocks, or about 1,500 hold delay cells, budgeted.
     - First placement's congestion map and band density (run record).
       Hold slack at both corners after the clock tree.
   * - R10
     - A stream needs ceil(L/4) blocks for an L-word frame. L = 41 gives
       7.95 bits a cycle and L = 10 gives 7.1.
     - medium
     - The specification states that the 8-bit rate holds for frames of
       at least 45 words or of a multiple of 4 words, and the workload
       uses such frames.
     - ``test=workload`` (``FIGURE stream_bits_per_cycle``),
       ``test=frames`` (short frames, function only).
   * - R11
     - After normal operation ``test_mode`` and ``scan_en`` are raised,
       and about 560 shift clocks bring the fuse constant and the session
       keys out on ``scan_out``.
     - medium
     - The fuse loader is idle in test mode. The integration rule requires
       the chip's test controller to reset the block on entry to test.
       The weakness is listed in the specification, section 6.3.
     - Scan shift simulation, which also checks that ``fuse_req`` stays
       low in test mode. ``test=testmode``.
   * - S1
     - Two flushes within one pass of the loop, for example an early frame
       start followed a few cycles later by another, or a disable just
       after an alignment error. A one-bit epoch toggles twice, blocks
       issued before the first flush carry the current epoch again and
       are written, and the stream runs blocks late with no error.
     - high
     - No epoch bit. Each stream counts its blocks in flight, a flush sets
       its drop count to that number, and exiting blocks of the stream are
       dropped while the count is not zero. Any number of flushes stays
       correct.
     - ``test=align`` (early frame starts in consecutive cycles),
       ``test=rekey`` (disable and re-enable within a few cycles).
   * - S2
     - The frame length is rewritten while streams run. The FIFOs hold
       keystream laid out for the old length, so the first frames after
       the change use blocks of the wrong frame and data numbers, and no
       error is raised.
     - high
     - ``FRAME_LEN`` writes are refused, and flagged in ``GSTATUS``,
       while any stream is enabled. A length of 0 is refused too.
     - ``test=regs``, ``test=frames``.
   * - S3
     - An early frame start returns the streams to waiting after the
       frame-start word has been accepted. They run from the following
       frame start with the number one more than the last one accepted,
       while the source is one frame further, so the frame numbers stay
       one behind with no error.
     - high
     - The first frame start after an error, the early one included, is
       held in the input register until block 0 of every stream that was
       running (and is still enabled) is in its prefetch register. Those
       streams run from it.
     - ``test=align``.
   * - S4
     - ``up_ready`` looks only at the input register and the skid
       buffers. A word accepted while a running stream's prefetch
       register is empty (after a frame start, or with a FIFO running low
       on short frames) waits for keystream, and its latency exceeds 5
       cycles.
     - medium
     - ``up_ready`` also requires an unclaimed keystream word of every
       running stream in its prefetch register. The input-register hold
       is kept only for the frame start after an error, so the latency is
       4 cycles for every other word.
     - ``test=stalls`` (random sink stalls and short frames, latency of
       every word), ``test=workload`` (``FIGURE latency_cycles``).
   * - S5
     - The reset on entry to test clears the flops, but the macros keep
       their round keys. A capture cycle in test mode loads the last macro
       output into a capture register, which scan then shifts out, and
       the front end's write-data holding register, which has no reset,
       keeps the last key word written.
     - medium
     - Every macro is held idle whenever ``test_mode`` is 1, in capture as
       well as in shift. The capture registers are cleared by the core
       reset and load only in the cycle after a read. The write-data
       holding register is cleared after each completed write.
     - ``test=testmode``, scan shift simulation.

Faults found by the implementation runs are listed below in the same
form. Each is open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - At three round units the flop cache of the third unit's round keys
       (1,152 flops with gated trees) is placed in the west key bands,
       which overflow in global routing by 3,716 and leave over 3,000
       router violations.
     - high
     - The cache is built only at three units. With the table S-box the
       unit count is 2 (specification, section 9), so the cache is gone.
     - Runs r03 and r04 (global-route overflow, sign-off routing), and
       run r05 without the cache.
   * - D2
     - Two scan chains end on round-unit flops without reset, so
       ``scan_out`` bits are unknown after reset in mission mode.
     - low
     - Chain stitching moves a flop with a reset to the end of each
       chain.
     - Four-state simulation on the final netlist.
   * - D3
     - With the table S-box, synthesis turns each S-box into a ROM and
       moves the register ahead of it (the other unit's round register)
       behind it, so one loop stage holds two S-boxes and misses by
       0.7 ns after placement.
     - high
     - Synthesis keeps registers out of memory read ports
       (``-nordff``).
     - Placed timing of run r05.
   * - D4
     - The engine's two-cycle issue history (``recent_issue``) held the
       same values as the entry bits of the first two control-delay
       stages. Synthesis merged the equal registers, so those stages'
       entry bits lost their RTL names and the sign-off rtl check could
       not pair the round unit's entry select (run r05).
     - low
     - The history is now a view of the two delay stages' entry bits,
       so the duplicate register is gone (after the RTL freeze; the
       rtl check's report is the reason). The stages are read through
       named structs, because Icarus stops on a member of an unpacked
       array element.
     - Sequential equivalence with the frozen engine
       (``tests/equiv/engine_change.tcl``, 5,809 points proved); rtl
       check on the new scan netlist.
   * - D5
     - The 64x64 and 256x64 macro wrappers each held their own copy of
       the BIST data background select, its inversion by pattern bit 2
       and the read-data compare. A fix to one copy alone would make the
       key macros and the FIFO macros write or expect different data.
       The copies also differed in the address range check, which only
       the 64x64 wrapper had (lowest 64 of the controller's 256 words).
     - low
     - One module without registers (``hrc_bist_data``) holds the range
       check, the data pattern and the compare. Both wrappers instantiate
       it, with the macro's address width (6 or 8 bits) as a parameter.
       Every register keeps its name and wrapper (after the RTL freeze;
       the duplicated code is the reason). Package functions were not
       used because Verilator places no line or branch coverage points
       in them.
     - Sequential equivalence of each wrapper with its frozen copy, macro
       input pins compared (``tests/equiv/sram_wrappers.tcl``, 485 and
       488 points proved). ``test=bist``, and the sign-off bench,
       coverage and mutants on the new RTL (15 of 15 items, 99.3% of
       lines, 98.7% of branches, 30 of 30 and 18 of 20 mutants caught).
   * - D6
     - The memory BIST compare of every macro wrapper misses setup by
       0.620 ns at the slow corner in the sign-off timing of the release
       1.0 layout. The controller's three pattern lines run about 700 um
       to each wrapper, where they were decoded into 64 expected bits,
       compared with the capture register spread along the 784 um macro,
       and ORed into one fail flop, all in one cycle.
     - high
     - Each wrapper registers every BIST line of the controller (enable,
       access, address, pattern, compare and clear) in ``hrc_bist_port``,
       so the access, the capture and the compare reach the macro one
       cycle later and in the controller's order. A mismatch flag for
       each 16 bits is registered beside its bits, and the fail flag
       collects the four a cycle later. The controller is unchanged. For
       the last read of a run, issued in cycle t, the fail flag is set at
       edge t+6 and the controller takes the flags with ``bist_done`` at
       edge t+8. A clear is issued only in the cycle after a run starts,
       and a core reset empties every compare stage, so a clear never
       meets a compare. The 64-word macros take the range check from the
       registered address, in step with their compare. Every macro still
       idles at least three cycles on each side of an ``A_BIST_EN``
       change, and across the gap between backgrounds the pattern lines
       never carry write data and expected data in one cycle.
     - ``test=bist_faults``, on macro models that plant faults in the
       kit's behavioural core: stuck cells in key and FIFO macros at
       words 0, 31, 63, 128, 200 and 255, with a bit in each 16-bit
       group and two macros at once, cells that flip after their last
       write so that only the last read sees them (word 63 of a key
       macro, and word 255 of a FIFO macro, which is the last compare of
       the run), a coupling in every macro that only one data background
       excites, for each background, a core reset in a run with
       ``bist_en`` held high and the clean run that follows, and clean
       runs before and after the faults. Each run checks ``bist_fail``,
       ``bist_done`` and all of ``BIST_STATUS``. In every testbench run
       the macro models fail any access next to an ``A_BIST_EN`` change
       or in test mode. ``test=bist``. The bist-mode timing of a layout
       with the change is not yet run.
   * - D7
     - The engine cannot be kept 100 um from the west column. Its round
       logic reads key bits from the key bands, and the placer pulled 64
       to 95 of about 465 engine flops into the bands whatever the
       placement constraints (runs r02 to r11a). The congestion that the
       clearance guarded against stood at the key bands' mouths: 3 gcells
       over capacity in key band A in run r10c, 43 in the bands of run
       r11a, where the detailed route left Metal4 shorts.
     - medium
     - Soft blockages over the last 200 um of each key band's mouth at
       placement. The specification (section 7.1) states the rule as
       what the routing needs: the strip beside each column free of
       cells, and no gcell over capacity in the strips or bands on the
       router's congestion map. Engine cells may stand in the bands.
     - ``make congestion`` (fails on the map of run r11a, 43 of 13,248
       gcells over; passes on the release 1.1 build, runs r12b and
       r12c, none over) and the floorplan check's strip items.

2. Checked and found sound
==========================

The engine rate (8.53 bits a cycle per stream at 2 units), the key-read
pipeline against the 5.29 ns macro clock-to-output (about 1 ns of
margin), the idle cycles around ``A_BIST_EN``, the outline, utilization
and macro-column fit, the 4-cycle latency, and a sheet estimate of the
grid were worked through and raised no failing case. The derivations are
in the specification, section 8.

3. Status of the covering runs
==============================

Every testbench run named in section 1 except ``test=bist_faults``
passes on commit 6d7ed68 (sign-off bench check, 15 of 15 items), and the
scan shift simulation passes on the final netlist of run r05, with every
macro idle and ``fuse_req`` low throughout test mode. R1 is closed in the
RTL: with the table S-box the placed round path meets the slow corner
(-0.009 ns with ideal clocks, run r05), and the routed misses of run r05
lie on other paths (the run record lists them). R9 rests on the run
records of the clock tree and routing.

``test=bist_faults`` (D6) plants its faults through the testbench's macro
models (``tb/hrc_sram_macros.sv``), which wrap the kit's behavioural SRAM
core and must be named as the models of both macro types in the sign-off
configuration. With them every run passes on the RTL of D6 (sign-off
bench check, 16 of 16 items), coverage reaches 99.8% of lines and 99.2%
of branches, and 30 of 30 and 18 of 20 mutants are caught. The two
survivors are the inverted reset term of one capture clock-gate enable,
which only a scan shift can observe, and a key expander busy flag stuck
at 0. On the release 1.1 build (runs r12b and r12c) 29 of 30 and 18 of
20 are caught, the third survivor being the missing reset of the fuse
constant words, which no port shows because key loading waits until all
four words are captured. The sequential equivalence of D5 compares the
wrappers as they were
before D6 and no longer applies to them. Run r11a timed the bist mode of
a layout with the change, but synthesis had merged the ten wrappers'
equal BIST port registers into one flop each (the rtl check failed on
them), so the registers stood at the controller rather than in the
wrappers; no BIST path was among its setup misses. Synthesis keeps them
apart from commit 77ed19c on. Runs r12b and r12c (release 1.1) timed the
bist mode of a layout with them apart: setup +0.171 ns and hold
+0.040 ns at the worst corners, the same as the func mode, and the
worst setup path of the bist mode at the slow corner is a round-unit
path, not a BIST one (sign-off slack check, runs r12b and r12c). D6 is
closed by them.

The port registers of D6 came after the RTL freeze, so the netlist
starts at 0.466 on the frozen outline, which was sized from the 0.460 of
the netlist at freeze (run r10c). Because the outline does not follow
the netlist (the specification, section 8.3), the floorplan check holds
the die to the frozen outline and prints the starting utilization beside
the frozen figure without judging it, and utilization at floorplan no
longer stands as a pending item.

4. Revision 1
=============

The plan of revision 1 (specification, section 11) was checked the same
way before its patches were written, with the implemented release 1.2
design at hand. Four faults were shown, and the interface work found a
fifth. Each is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The read-data register's fan-in cone holds every readable
       register, about 789 cells in the base and 1,005 patched. Copying
       it into the layout and sweeping the old one removes about 711
       start cells with synthesis names, which the frozen placement
       item reports and no narrow exception can name, and reroutes the
       nets of about 600 registers.
     - high
     - An OR stage at each of the 32 D inputs of the read-data
       register: the new next state is the old one ORed with the
       address-gated next-frame bits and the revision bit. It is exact
       because release 1.2 reads 0 at the new addresses. No start cell
       is removed.
     - Sign-off frozen on the ECO database (cells removed 0, goal) and
       equiv and rtl on the ECO netlist, configuration
       ``hrc_cipher_eco``.
   * - E2
     - The worst clock pin of release 1.2 (143.6 ps at typical) hangs on
       a buf_4 leaf over 578 um. The 120 ps target needs that leaf
       sized, which the frozen clock-tree item reports as a change, and
       a wider cell without room beside it is moved, which the
       placement item reports.
     - medium
     - Resized cells stay locked at their origin where the wider cell
       fits. Each resized clock cell and each moved cell is listed as
       an exception of the frozen table with its reason.
     - Sign-off frozen on the ECO database, its clock-tree, placement
       and listed items.
   * - E3
     - With a revision in ``ID[7:4]`` the register reads 0x4852_4312,
       the testbench and software take 18 round units from ``ID[7:0]``,
       and the workload's engine-share bound becomes 42.67 bits a
       cycle, so that check can no longer fail. The bench's unmapped
       list also holds 0x012C, which becomes ``NEXT_FRAME_LO`` of
       stream 0.
     - medium
     - ``ID`` is unchanged. A read-only ``REVISION`` register at 0x0014
       reads 1; release 1.2 reads 0 there as unmapped. The bench patch
       takes 0x0014 and the new offsets off its unmapped list.
     - ``test=workload`` with 2 units and its share bound, and
       ``test=regs`` with the new addresses, on the patched RTL and the
       ECO netlist.
   * - E4
     - After an early frame start the word is held in the input
       register until every recovering stream has block 0 ready, for
       tens of cycles. The next-frame register advances only when the
       word leaves, so a read during the hold returns N, not the N+1
       that "the number that the next accepted frame start will take"
       implies, in exactly the resynchronization case the register is
       for.
     - low
     - The register reads the number of the next frame the stream will
       begin, and the count advances when the frame-start word leaves
       the input register, at its release for a held word (interface,
       section 5.3).
     - ``test=next_frame``: 45 reads at increasing delays after an early
       frame start, N inside the hold and N+1 after the release.
   * - E5
     - Interface section 7.3 said that the first frame start after an
       error, including an early frame start that caused it, is held
       and that waiting streams with block 0 ready run from it. When no
       stream is running or recovering, the RTL neither holds that word
       nor starts a stream on it, so the next frame number of a waiting
       stream stays at its initial number.
     - low
     - The interface now says so (sections 5.3 and 7.3). Revision 0 has
       the same behaviour, and no RTL change is needed.
     - ``test=next_frame``, the late-word and early-start cases without
       a frame begun, which accept either outcome and require a frame
       begun at the next frame start.

Checked and found sound: the new read path at the slow corner (about
4 ns unbuffered against 6.5 ns), the register's value in every stream
state, the HI, LO, HI rule, writes to the new offsets staying ignored,
the read-data crossing and scan chains unchanged (no flop added), the
timing step's bounds (0.16 ns at slow is about 105 ps at typical, 0.55
ns is 7.6% under 0.5952 ns), utilization, and the equivalence of a patch
that changes only the read-data register's next state.

Rows E1 to E5 are closed by run r14d (release 1.3): sign-off of
``hrc_cipher_eco`` passed frozen (7 of 7 items, no start cell removed,
the 16 listed exceptions), equiv and rtl (6 of 6 each), bench (16 of 16
items, the next-frame checks inside ``test=regs``) and gatesim (24 of
24) on the ECO netlist.


Revision 2 (release 1.4) is built by the flow from its RTL, which holds
revision 1's registers (specification, section 11). Rows E1 and E2
concern the construction of revision 1 as an ECO and do not apply to its
layout. Rows E3 to E5 stand, with ``REVISION`` reading 2, and their
tests run in the bench of every build.
