==========================================
Ochre-HRC cipher block: interface
==========================================

The block ``hrc_cipher`` decrypts the upstream HDCP 2.3 stream and
re-encrypts every word for two downstream links. Stream 0 belongs to the
upstream link, streams 1 and 2 to the downstream links ``dn0`` and ``dn1``.
Each stream is AES-128 in counter mode under its own session key, IV,
stream counter and frame numbers. This document gives everything that is
seen at the ports and registers, and is the reference for the testbench
and the reference model. It describes revision 4 (release 1.6). Section
5.4 lists the registers that revision 0 (release 1.2) lacks.

1. Ports
========

The block has the ports below. All vectors are packed, bit 0 is the least
significant bit, and the ports appear in this order in the module header.
The only parameter is ``ROUND_UNITS`` (integer, 1 to 3, default 2).

============== ===== ===== =========== ==========================================
Port           Dir   Width Clock       Function
============== ===== ===== =========== ==========================================
``clk``        in    1                 core clock, 7.142 ns
``rst_n``      in    1     async       core reset, active low
``reg_clk``    in    1                 register-port clock, 20 ns
``reg_rst_n``  in    1     async       register-port reset, active low
``up_valid``   in    1     ``clk``     upstream word offered
``up_ready``   out   1     ``clk``     upstream word taken, registered
``up_data``    in    32    ``clk``     upstream word (encrypted by stream 0)
``up_sof``     in    1     ``clk``     first word of a frame
``dn0_valid``  out   1     ``clk``     word offered on downstream link 0, registered
``dn0_ready``  in    1     ``clk``     word taken by downstream link 0
``dn0_data``   out   32    ``clk``     word for downstream link 0
``dn0_sof``    out   1     ``clk``     first word of a frame
``dn1_valid``  out   1     ``clk``     as ``dn0_valid``, link 1
``dn1_ready``  in    1     ``clk``     as ``dn0_ready``, link 1
``dn1_data``   out   32    ``clk``     as ``dn0_data``, link 1
``dn1_sof``    out   1     ``clk``     as ``dn0_sof``, link 1
``reg_req``    in    1     ``reg_clk`` level request
``reg_we``     in    1     ``reg_clk`` 1 for a write
``reg_addr``   in    16    ``reg_clk`` byte address
``reg_wdata``  in    32    ``reg_clk`` write data
``reg_ack``    out   1     ``reg_clk`` level acknowledge, registered
``reg_rdata``  out   32    ``reg_clk`` read data, 0 except while a read is acknowledged
``fuse_req``   out   1     ``clk``     fuse word request, registered
``fuse_addr``  out   2     ``clk``     fuse word number, registered
``fuse_ack``   in    1     ``clk``     fuse word acknowledge
``fuse_rdata`` in    32    ``clk``     fuse word
``test_mode``  in    1     static      test mode (scan and reset bypass)
``scan_en``    in    1     static      scan shift enable, 0 in functional mode
``scan_in``    in    8                 scan chain inputs
``scan_out``   out   8                 scan chain outputs
``bist_en``    in    1     async       memory BIST request, level
``bist_done``  out   1     ``clk``     BIST run finished, registered
``bist_fail``  out   1     ``clk``     BIST run found a fault, registered
============== ===== ===== =========== ==========================================

No path runs combinationally from an input port to an output port, with
one exception: ``fuse_req`` is forced low by ``test_mode`` (section 11).
The scan chains are stitched by the implementation flow, so in the RTL
``scan_in`` is unread and ``scan_out`` is tied to 0.

1.1 Port timing budgets
-----------------------

The external delays below count from the mean clock arrival at the
block's registers, as *Ochre-HRC cipher block: integration*, section 3,
defines it, and hold in the ``func`` and ``bist`` modes at every corner.

=================== ============= ============= =============
Interface           Clock         Input delay   Output delay
=================== ============= ============= =============
``up_``             ``clk``       2.9 ns        2.9 ns
``dn0_``, ``dn1_``  ``clk``       3.6 ns        3.6 ns
``fuse_``           ``clk``       2.6 ns        2.6 ns
``reg_``            ``reg_clk``   9.0 ns        9.0 ns
=================== ============= ============= =============

2. Clocks and resets
====================

2.1 Clocks
----------

``clk`` (140 MHz) clocks every register of the core: the engine, key
store, stream logic, FIFOs, data path, register file, fuse loader and BIST
controller. ``reg_clk`` (50 MHz) clocks only the register-port front end.
The two clocks are asynchronous. In scan shift both run at 20 MHz.

2.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain, so the logic leaves reset on the
second rising edge of its clock after the port rises. While ``test_mode``
is 1 the synchronizers are bypassed and each port drives its reset
directly. The effect of each reset alone is given below.

============= ================================================ ==========================================
Reset         Clears                                           Outputs while in reset
============= ================================================ ==========================================
``rst_n``     every ``clk`` register but one (below): keys,    ``up_ready``, ``dn0_valid``,
              round-0 keys, IVs, counters, frame numbers,      ``dn1_valid``, ``fuse_req``,
              stream states, ``keys_valid``, FIFO pointers     ``bist_done``, ``bist_fail`` low
              and prefetch registers, the data path, the fuse
              constant and its loaded flag, BIST status,
              the macro capture registers and the core side
              of the register handshake. Registers return to
              their reset values (section 5). The macros keep
              their contents, but no flag that refers to them
              survives.
``reg_rst_n`` the front end's request and acknowledge state,   ``reg_ack`` low, ``reg_rdata`` 0
              ``reg_ack`` and ``reg_rdata``
============= ================================================ ==========================================

Two registers have no reset, so that a reset of one side never changes a
value that the other side is sampling: the front end's address, direction
and write-data holding register, and the core's read-data register. A
reset of one side does not disturb the other side, which keeps its state
and completes or repeats the handshake as given in section 2.4.

2.3 Minimum reset lengths
-------------------------

Assertion needs no clock, but each reset must stay low long enough for
the handshake between the clocks to settle before the reset ends.

``rst_n`` clears the core acknowledge, which may already be on its way to
the front end. If the first synchronizer stage of the front end catches
the falling acknowledge and resolves it high, the second stage passes it
on at the next edge and the front end drops its internal request at the
edge after that. The request therefore settles at the latest on the third
``reg_clk`` edge after the assertion. The core's request synchronizer must
not sample again before then, so ``rst_n`` must stay low for 3
``reg_clk`` cycles (60 ns). The two ``clk`` edges that the core needs to
leave reset are the margin. In ``clk`` cycles, 60 ns is 9 cycles (8.4
rounded up).

``reg_rst_n`` clears the front end's internal request. By the same count
the core has seen the request low after at most three ``clk`` edges and
lowers its acknowledge at the fourth, so ``reg_rst_n`` must stay low for 4 ``clk`` cycles
(28.6 ns). The acknowledge is then low before the front end leaves reset
and before its acknowledge synchronizer, which restarts at 0, can be
trusted. In ``reg_clk`` cycles, 28.6 ns is 2 cycles.

The minimum lengths in both clocks are listed below. They apply to each
reset alone and to both together.

============= ============ ================ ==================
Reset         Minimum low  ``clk`` cycles   ``reg_clk`` cycles
============= ============ ================ ==================
``rst_n``     60 ns        9                3
``reg_rst_n`` 28.6 ns      4                2
============= ============ ================ ==================

2.4 Accesses around a reset
---------------------------

No port accepts a transfer while the logic behind it is in reset.

* While ``rst_n`` holds the core in reset, a register request is held and
  not acknowledged. It is carried out on the freshly reset registers once
  the core leaves reset, and then acknowledged. The only exception is an
  access that the core finished before the assertion: its acknowledge may
  still reach ``reg_ack`` within 4 ``reg_clk`` cycles of the assertion,
  with valid read data, and its write took effect before the reset
  cleared the register. If the front end had not yet seen that
  acknowledge, the access is carried out a second time after the reset.
* While ``reg_rst_n`` is low, ``reg_ack`` is low and ``reg_req`` is
  ignored. The host must keep ``reg_req`` low until ``reg_rst_n`` has
  risen. A transfer caught by ``reg_rst_n`` is carried out entirely, with
  the held address and data, or not at all, and no other register
  changes. The host cannot tell which, so it repeats the access if it
  needs it.
* A request raised in the first ``reg_clk`` cycle after either reset
  ends is carried out normally. A request raised while the front end is
  still leaving reset waits for it, because the request is a level.
* An upstream word can be offered in the first ``clk`` cycle after
  ``rst_n`` ends. It is taken once ``up_ready`` rises, which is registered
  and rises at the earliest one cycle after the core leaves reset.
* The fuse loader starts once the core has left reset (section 4).

3. Register port
================

The register port is a four-phase request/acknowledge bus on ``reg_clk``.
Every request is acknowledged, whether or not its address is mapped.

3.1 Transfer rules
------------------

A transfer follows these rules, each sampled on the rising edge of
``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` valid, and holds all four until it sees ``reg_ack``
   high.
2. The block raises ``reg_ack`` after the core has carried out the
   access. For a read, ``reg_rdata`` holds the data for as long as
   ``reg_ack`` is high. For a write, and whenever ``reg_ack`` is low,
   ``reg_rdata`` is 0.
3. The host drops ``reg_req`` after it sees ``reg_ack`` high. It may
   change the other inputs once ``reg_req`` is low.
4. The block drops ``reg_ack`` after it sees ``reg_req`` low. The host
   raises the next request only after it has seen ``reg_ack`` low.

Outside reset, ``reg_ack`` rises within 10 ``reg_clk`` cycles after
``reg_req`` rises, and falls within 10 ``reg_clk`` cycles after
``reg_req`` falls. The core carries out each access in a single ``clk``
cycle, and the front end starts the next internal request only when its
synchronized copy of the core acknowledge is low.

3.2 Addresses
-------------

``reg_addr`` is a byte address of a 32-bit register. An address with
``reg_addr[1:0]`` not 0, or one not listed in section 5, is unmapped: a
read returns 0 and a write is ignored without a flag. A read of a
write-only register returns 0. A write to a read-only register is ignored
without a flag.

After the handshake of every write has finished, the front end clears its
write-data holding register to 0, so no key word stays in a scan flop of
the ``reg_clk`` domain.

4. Fuse bus
===========

After the core leaves reset, and only while ``test_mode`` is 0, the fuse
loader reads the 128-bit global constant as four 32-bit words, word 0
first. Word 0 holds constant bits [127:96] and word 3 bits [31:0]. Each
word follows these rules, sampled on the rising edge of ``clk``:

1. The loader starts a word only after it has sampled ``fuse_ack`` low.
   It then drives ``fuse_addr`` and raises ``fuse_req``, and holds
   ``fuse_addr`` until it samples ``fuse_ack`` low again.
2. The fuse bank raises ``fuse_ack`` with ``fuse_rdata`` valid, and keeps
   ``fuse_rdata`` valid while ``fuse_ack`` is high. It may take any
   number of cycles.
3. The loader captures ``fuse_rdata`` at the first edge at which it
   samples ``fuse_ack`` high, and drops ``fuse_req`` at that edge.
4. The fuse bank drops ``fuse_ack`` after it sees ``fuse_req`` low. A
   request that falls before ``fuse_ack`` rises is withdrawn, and the bank
   never raises ``fuse_ack`` for it.

After word 3 the constant is loaded and ``FUSE_STATUS[0]`` is set. No
stream can be loaded or enabled before then. If ``test_mode`` rises
during loading, ``fuse_req`` falls at once and the loader stops. When
``test_mode`` falls it reads the constant again from word 0. A core
reset during loading clears the partial constant, and the loader starts
again from word 0 under rule 1.

5. Register map
===============

Registers are 32 bits wide. Bits not listed read 0 and ignore writes.
Sticky bits are set by an event and cleared only by writing 1 to them or
by a core reset. When an event sets a sticky bit in the cycle in which a
write clears it, the bit stays set.

5.1 Global registers
--------------------

The global registers are listed below.

========== ================= ====== ============ ====================================================
Address    Name              Access Reset        Bits
========== ================= ====== ============ ====================================================
0x0000     ``ID``            RO     see bits     0x4852_4300 + ``ROUND_UNITS``
0x0004     ``FRAME_LEN``     RW     0x0000_0400  [15:0] words per frame, 1 to 65,535
0x0008     ``FUSE_STATUS``   RO     0            [0] constant loaded
0x000C     ``BIST_STATUS``   RO     0            [0] done, [1] fail, [25:16] fail flag of each macro
0x0010     ``GSTATUS``       RW1C   0            [0] alignment error, [1] refused global write
0x0014     ``REVISION``      RO     4            [31:0] revision of the block, 4
========== ================= ====== ============ ====================================================

The fail flags of ``BIST_STATUS`` are assigned to the macros as follows:
bits 16 to 19 are key-store macros K0 to K3, bits 20 and 21 are the upper
and lower macro of FIFO 0, bits 22 and 23 those of FIFO 1, and bits 24
and 25 those of FIFO 2. ``BIST_STATUS[0]`` and ``[1]`` equal ``bist_done``
and ``bist_fail``. The fail flags and both bits are cleared when a run
starts and by a core reset, and are not cleared by a write.

5.2 Stream registers
--------------------

Each stream s has the registers below at base 0x0100 + 0x40 x s (0x0100,
0x0140 and 0x0180). Offsets 0x34 to 0x3C of each stream and every
address from 0x01C0 up are unmapped.

====== ================= ====== ========= =====================================================
Offset Name              Access Reset     Bits
====== ================= ====== ========= =====================================================
0x00   ``KEY0``          WO     0         session key [127:96], AES byte 0 in bits [31:24]
0x04   ``KEY1``          WO     0         session key [95:64]
0x08   ``KEY2``          WO     0         session key [63:32]
0x0C   ``KEY3``          WO     0         session key [31:0]
0x10   ``IV_HI``         RW     0         IV [63:32]
0x14   ``IV_LO``         RW     0         IV [31:0]
0x18   ``STREAM_CTR``    RW     0         [31:0] stream counter
0x1C   ``FRAME_LO``      RW     0         initial frame number [31:0]
0x20   ``FRAME_HI``      RW     0         [6:0] initial frame number [38:32]
0x24   ``CTRL``          RW     0         [0] enable, [1] load keys (write 1 to start, reads 0)
0x28   ``STATUS``        RO/W1C 0         [0] keys valid, [2:1] state, [3] alignment error,
                                          [4] refused access, [5] key expansion busy
0x2C   ``NEXT_FRAME_LO`` RO     0         next frame number [31:0] (section 5.3)
0x30   ``NEXT_FRAME_HI`` RO     0         [6:0] next frame number [38:32]
====== ================= ====== ========= =====================================================

``STATUS[2:1]`` is 0 for disabled, 1 for waiting and 2 for running. Bits
3 and 4 are sticky and cleared by writing 1. Bits 0, 1, 2 and 5 ignore
writes.

``STATUS[0]`` (keys valid) is set when an expansion of the stream
completes. It is cleared by an accepted key write, an accepted load keys
(until that expansion completes), the start of a BIST run, and a core
reset. ``STATUS[5]`` is set from an accepted load keys until that
expansion completes or is abandoned by a BIST run. An expansion completes
within 20 ``clk`` cycles after ``reg_ack`` rises for the load keys.

5.3 Next frame number
---------------------

``NEXT_FRAME_HI`` and ``NEXT_FRAME_LO`` read the number of the next frame
that the stream will begin, 39 bits counted modulo 2^39. It is the
number that the counter blocks of that frame carry (section 6). Its value
in each state of the stream is given below.

=============================================== =================================================
Condition                                       Next frame number
=============================================== =================================================
disabled, and in every cycle of a BIST run      the initial frame number (``FRAME_HI``,
                                                ``FRAME_LO``), from the cycle after either is
                                                written
waiting, before its first frame start           the initial frame number
running                                         one more than the number of the last frame the
                                                stream began
waiting after an alignment error                unchanged by the error: one more than the number
                                                of the last frame the stream began, or the
                                                initial frame number if it began none
after a core reset                              0, because ``FRAME_HI`` and ``FRAME_LO`` are 0
after a register-port reset                     unchanged, because the core is not reset
=============================================== =================================================

The count advances when a frame-start word that begins a frame of the
stream leaves the input register. For a word accepted at edge T that is
edge T+1. A frame start held after an alignment error (section 7.3)
leaves at its release, so a read during the hold returns the number that
the held word will take, and a read after the release returns one more.
A frame start that begins no frame of the stream leaves the count
unchanged. That is the case while the stream is waiting and block 0 is
not in its prefetch register, and for an early frame start that is not
held (section 7.3). Clearing enable and the start of a BIST run in the
same cycle as a frame start win over it.

A read returns the register as it stands in the ``clk`` cycle in which
the core carries out the read, so a read in the cycle in which the
frame-start word leaves the input register returns the old number, and
a read in any later cycle the new one. The host cannot see that cycle,
so near a frame start either number can be read, never a mix of the
two.

The two halves are separate reads, and a carry from bit 31 into bit 32
between them can tear the value. Software reads ``NEXT_FRAME_HI``, then
``NEXT_FRAME_LO``, then ``NEXT_FRAME_HI`` again, and repeats the three
reads if the two values of ``NEXT_FRAME_HI`` differ. Writes to both
registers and to ``REVISION`` are ignored without a flag.

5.4 Revisions
-------------

``REVISION`` tells the revisions of the block apart, because ``ID`` is
the same for all of them. Release 1.2 is revision 0, release 1.3 is
revision 1, release 1.4 is revision 2, release 1.5 is revision 3 and
release 1.6 is revision 4. Revisions 2 to 4 have the registers of
revision 1. The registers added in revision 1 are listed below. In
revision 0 their addresses are unmapped, so ``REVISION`` reads 0 there
and the next frame number cannot be read.

================= ========= ==========================================
Register          Address   Revision 0
================= ========= ==========================================
``REVISION``      0x0014    unmapped, reads 0
``NEXT_FRAME_LO`` 0x2C      unmapped, reads 0
``NEXT_FRAME_HI`` 0x30      unmapped, reads 0
================= ========= ==========================================

Every other register and port is the same in every revision. Revision 4
keeps every rule of this document. The earlier revisions break the rules
below.

============================== ========== ==================================================
Rule                           Revisions  What the block does instead
============================== ========== ==================================================
Section 4, rule 1              0, 1       ``fuse_addr`` moves at the capture edge
Section 4, restart after       2          when ``test_mode`` falls while ``fuse_ack`` is
test mode                                 still high, the loader goes on with the next word
Section 2.2, core reset        0, 1       the round registers and the core's copies of the
                                          register command have no reset
Section 9, BIST entry during   0, 1       a frame start held after an error can leave with
traffic (held frame start)                only some of its streams applied
Section 10, step 2, with 7.1   2          a frame start accepted at the third rising edge
                                          of ``clk`` after ``bist_en`` rises leaves with
                                          only the running streams applied, so a waiting
                                          stream does not start on it
Section 9, register disable    0 to 3     an early frame start that meets the disable of
during traffic, with 7.3                  the only running stream can be held for that
                                          stream while its ``STATUS[3]`` stays clear
============================== ========== ==================================================

5.5 Refused writes
------------------

A refused write leaves the register unchanged and sets the refused flag
of its owner: ``STATUS[4]`` of the stream, or ``GSTATUS[1]`` for a global
register. It is acknowledged like any other write. The conditions are
judged on the state before the write.

================================ =================================================================
Write                            Refused while
================================ =================================================================
``KEY0`` to ``KEY3``             the stream is enabled, or its expansion is busy (``STATUS[5]``)
``IV_HI``, ``IV_LO``,            the stream is enabled
``STREAM_CTR``, ``FRAME_LO``,
``FRAME_HI``
``CTRL`` with load keys 1        the stream is enabled, the fuse constant is not loaded, a BIST
                                 run owns the macros, or any stream's expansion is busy
``CTRL`` enable 0 to 1           keys valid is 0, or a BIST run owns the macros
``CTRL`` with enable 1 and       always, as a whole, because an accepted load keys clears
load keys 1                      keys valid
``FRAME_LEN``                    any stream is enabled, or the value of bits [15:0] is 0
================================ =================================================================

Clearing enable is never refused. The stream becomes disabled at once and
its FIFO is flushed. A ``CTRL`` write with enable 0 and load keys 1 to an
enabled stream disables it and refuses the load keys, which sets
``STATUS[4]``. Writing enable 1 to a stream that is already enabled
changes nothing and is not refused. A BIST run owns the macros from the
synchronized rise of ``bist_en`` until the edge at which the core resumes
(section 10), and from that edge on a load keys or an enable is no longer
refused for the run.

6. Keystream
============

The AES key of stream s is its session key XOR the fuse constant. An
accepted load keys expands that key. Round keys 1 to 10 are written to
the key store and the round-0 key is held with them, so every block uses
one expansion. An expansion starts only when the stream is disabled and
none of its blocks is in flight, and waits for that otherwise.

The counter block of stream s for frame f and block d within the frame is
the 128-bit AES input below (bit 127 is the most significant bit of AES
byte 0):

* bits [127:64]: IV[63:0] XOR {32'b0, STREAM_CTR[31:0]}
* bits [63:25]: frame number f[38:0]
* bits [24:0]: data number d[24:0]

The keystream block is AES-128 of the counter block under the stream's
key. Word j of a frame (j = 0 for the frame-start word) uses keystream
block d = j div 4, and its word j mod 4, where word 0 is block bits
[127:96]. A frame of L words uses ceil(L/4) blocks, and the words of the
last block beyond L are discarded. Frame numbers count modulo 2^39.

7. Streams and frames
=====================

This section gives the behaviour at the level of words. Section 8 gives
the cycle rules.

7.1 Stream states
-----------------

Each stream is disabled, waiting or running.

* Writing enable 1 (accepted) moves a disabled stream to waiting. Its
  next frame number is the initial frame number (``FRAME_HI``,
  ``FRAME_LO``), and the engine fills its FIFO from block 0 of that frame.
* A waiting stream becomes running at an accepted frame-start word
  (``up_sof`` high) if block 0 of its next frame is then in its prefetch
  register. That word is word 0 of block 0, and the frame takes the next
  frame number. Otherwise the stream stays waiting for a later frame
  start. With keys valid, block 0 is in the prefetch register within 64
  ``clk`` cycles after ``reg_ack`` rises for the enabling write.
* While running, each accepted frame start begins the next frame, whose
  number is one more than that of the last frame start the stream
  accepted.
* Clearing enable moves the stream to disabled from any state, and a BIST
  run disables every stream.
* An alignment error (section 7.3) moves every enabled stream to waiting.

A stream's keystream advances by one word for each accepted word at which
that stream is running, and for no other word.

7.2 Frame tracking
------------------

Frame tracking is common to the three streams and starts with the first
accepted frame-start word after a core reset. It counts the words
accepted since the last accepted frame start, that word included. With
``FRAME_LEN`` = L:

* a frame-start word accepted when the count is L or more is a normal
  frame start, and the count restarts at 1
* a frame-start word accepted when the count is below L is an early frame
  start, which is an alignment error. The word begins a new frame and the
  count restarts at 1
* a word without ``up_sof`` accepted when the count has reached L is a
  late word, which is an alignment error. Tracking then stops until the
  next frame-start word, which is taken as a normal frame start.

Words accepted before tracking starts, or while it is stopped, cause no
error.

7.3 Alignment errors and recovery
---------------------------------

An alignment error sets ``GSTATUS[0]`` and ``STATUS[3]`` of every enabled
stream, flushes every FIFO, and returns every enabled stream to waiting.
The next frame number of each stream becomes one more than that of the
last frame start it accepted, or its initial frame number if it has
accepted none since it was enabled. Recovery then depends on the word
that caused the error.

* A late word is passed with every stream treated as not running (row 4
  of the output rule), and so are the words after it up to the next
  frame start.
* The first frame-start word after an error, including an early frame
  start that caused it, is held in the data path until block 0 of the
  next frame is in the prefetch register of every stream that was running
  at the error and has stayed enabled since. Block 0 of each such stream
  is in its prefetch register within 64 ``clk`` cycles after the word that
  caused the error is accepted. Those streams then run from that word. A
  waiting stream whose block 0 is ready by then runs from it too. While
  the word is held, ``up_ready`` is low.

Either way the streams that were running restart on the frame number
that the source sends, one more than that of the last frame start they
accepted. An early frame start that causes an error while no stream is
running or recovering from an earlier error is not held and starts no
stream, so waiting streams start at a later frame start.

7.4 Output rule
---------------

Every accepted upstream word is sent once on each downstream link, in
order, with its ``up_sof`` as ``dn0_sof`` and ``dn1_sof``. The data word
for link n (stream n+1) depends on whether stream 0 and stream n+1 are
running for that word, as given below, where ks is the stream's
keystream word for the word.

============ ================= =========================================
Stream 0     Stream n+1        ``dn<n>_data``
============ ================= =========================================
running      running           ``up_data`` XOR ks0 XOR ks(n+1)
running      not running       0
not running  running           ``up_data`` XOR ks(n+1)
not running  not running       ``up_data``
============ ================= =========================================

Decrypted content therefore never leaves on a link that is not
encrypting. A word's row is fixed by the stream states when the word is
accepted, or, for a held frame start, when it is released. A later
disable, flush, error or BIST entry does not change a word already
accepted.

7.5 Flushes
-----------

A FIFO is flushed by an alignment error, by clearing the stream's enable,
and by the start of a BIST run. A flush empties the stream's FIFO and
prefetch register, drops every block of the stream that is in flight in
the engine at that moment (each stream counts its blocks in flight, and a
flush sets its drop count to that number), and restarts the stream's
counter at block 0 of its next frame number. A dropped block is never
written to the FIFO and its FIFO entry is returned. Any number of flushes
in any spacing, including two in consecutive cycles, leaves the FIFO
holding exactly the keystream of the last restart.

8. Data path timing
===================

8.1 Upstream
------------

A word is accepted at a rising edge of ``clk`` at which ``up_valid`` and
``up_ready`` are both high. ``up_data`` and ``up_sof`` are sampled only
then, and the source may change or withdraw a word while ``up_ready`` is
low. ``up_ready`` is registered and is high only when all of the
following hold:

* the core is out of reset
* the input register can take a word (it is not holding a frame start
  after an alignment error)
* the skid buffers of both downstream links have room for every word in
  flight
* every running stream has a keystream word in its prefetch register
  that no accepted word has yet claimed.

With both sinks ready and no frame start held, ``up_ready`` stays low for
at most 44 ``clk`` cycles in a row. That is the worst case found in
simulation, at ``ROUND_UNITS`` 1 with one-word frames, two streams
running and the keys of the third loaded back to back.

8.2 Downstream
--------------

Each link is a valid/ready interface. Once ``dn<n>_valid`` is high it
stays high, with ``dn<n>_data`` and ``dn<n>_sof`` unchanged, until a
rising edge at which ``dn<n>_ready`` is high. The two links are
independent: one link's sink may stall while the other continues, until
the skid buffer of the stalled link is full and ``up_ready`` falls.
``dn<n>_data`` and ``dn<n>_sof`` have no meaning while ``dn<n>_valid`` is
low.

8.3 Latency
-----------

A word accepted at edge T is presented on both links from edge T+4
(``dn<n>_valid`` high and the word on ``dn<n>_data`` after that edge), so
with both sinks ready it is taken at edge T+5. The latency is the number
of edges from acceptance to presentation, 4 cycles against a limit of 5.
It is fixed for every word except a frame start held after an alignment
error, which leaves when its keystream is ready. With a sink not ready,
the word is taken on that link at the first later edge at which its
ready is high. A word that waits behind another on its link is presented
from the edge at which the word ahead of it is taken.

The throughput of each stream depends on ``ROUND_UNITS`` and the frame
length, as derived in *Ochre-HRC cipher block: specification*, section
8.5.

9. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is
given below. Where the order of two events is free, the table says so and
gives the rule that holds for either order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Register read and a hardware update of the same register
     - The order is free. The core takes the read data at one ``clk``
       edge, so the read returns every bit either before or after the
       update, never a mix of the two.
   * - Read of ``NEXT_FRAME_LO`` or ``NEXT_FRAME_HI`` and a frame start
       that advances the count
     - The order is free. The read returns the number before or after
       the advance (5.3). During a held frame start it returns the number
       before.
   * - Alignment error and a W1C write of its flag in one cycle
     - The sticky bit (``GSTATUS[0]``, ``STATUS[3]``) stays set.
   * - ``FRAME_LEN`` write while any stream is enabled
     - Refused, ``GSTATUS[1]`` set, the length is unchanged.
   * - Key write and an expansion of the same stream
     - Refused and flagged in ``STATUS[4]`` from the accepted load keys
       until the expansion completes, also while it waits for the
       stream's blocks to drain. A key write to another stream is
       accepted and does not change the expansion, which takes its key
       when it starts.
   * - Load keys while any expansion is busy
     - Refused, ``STATUS[4]`` of the stream written is set. One expansion
       runs at a time.
   * - Key-bank write and a round's read of one bank
     - The write takes the cycle and the whole engine loop stalls for it,
       so no round reads that bank in that cycle. No block of the stream
       being expanded is in flight. Blocks of other streams are one cycle
       later, and no output changes.
   * - Engine write and data-path read of one FIFO in one cycle
     - The write is carried out and the read follows one cycle later. An
       entry is readable from the cycle after its write. The two never
       address one entry, because a read reaches only entries written
       before that cycle and every issued block reserves its entry. The
       prefetch register hides the delay, so neither ``up_ready`` nor any
       output word depends on it.
   * - Flush and a FIFO write or read in one cycle
     - The flush wins. A block of the stream leaving the engine in that
       cycle and a read under way are discarded, and the FIFO restarts
       empty.
   * - Two flushes close together
     - Each drops exactly the blocks in flight at that flush. The FIFO
       ends with the keystream of the last restart.
   * - Frame start and alignment error in one cycle
     - Only an early frame start causes both. The error is recorded and
       the FIFOs are flushed first, and the word is held as the first
       frame start after the error (7.3).
   * - Fuse loading and register accesses
     - Accesses are carried out during loading. ``FUSE_STATUS[0]`` reads
       0, and a load keys is refused, until the edge at which word 3 is
       captured. Near that edge the order is free. The constant then
       stays unchanged until a core reset, so no expansion sees it
       change.
   * - BIST and functional accesses to one macro
     - They never meet. The macros switch to their BIST ports only after
       the engine, the key expander and the FIFO reads have drained, with
       idle cycles before and after the switch, and switch back the same
       way.
   * - BIST entry during traffic
     - Every stream is disabled and flushed at once and ``keys_valid`` is
       cleared. Blocks already in the engine finish their rounds and are
       dropped at the FIFO write. Words accepted afterwards use row 4 of
       the output rule and pass unchanged, with ``up_ready`` rules
       unchanged. An expansion in progress is abandoned.
   * - Load keys and BIST start
     - The order is free, and BIST wins either way. A load keys carried
       out as the run starts is refused with ``STATUS[4]``, or accepted
       without a flag and abandoned. After the run keys valid and
       ``STATUS[5]`` are 0.
   * - Enable and BIST start
     - The order is free. The enable is refused with ``STATUS[4]``, or
       accepted without a flag and cleared one cycle later. The stream
       never leaves the disabled state.
   * - BIST run and ``test_mode``
     - Not allowed (section 10). The macros are held idle, so a run that
       overlaps test mode gives no valid result.
   * - Register access during ``rst_n``
     - Held and carried out after the core reset (2.4).
   * - Register access during ``reg_rst_n``
     - Not accepted. A transfer caught by the reset is carried out
       entirely or not at all, and which is free (2.4).
   * - Register write that changes a stream's enable during traffic
     - Words accepted before ``reg_req`` rises use the old state, words
       accepted after ``reg_ack`` rises use the new one. Between the two
       the order is free, but once a word uses the new state every later
       word does.
   * - Stream enabled close to a frame start
     - The order is free. The stream runs from that frame start if its
       block 0 is in the prefetch register when the word is accepted, and
       from a later one otherwise. The frames it encrypts carry
       consecutive numbers from its initial frame number.

10. Memory BIST
===============

A run tests all ten macros at once through their BIST ports with March C-
and four data backgrounds (all zeros, 0101, 0011 and 00001111 repeated,
each also inverted), at the core clock. It proceeds as follows:

1. ``bist_en`` passes a two-stage synchronizer on ``clk``, and its
   synchronized rise starts a run. ``bist_done``, ``bist_fail`` and the
   fail flags are cleared.
2. The core stops issuing blocks and macro accesses, disables every
   stream, flushes every FIFO, clears every ``keys_valid`` and abandons
   any expansion. Every stream is disabled at the fourth rising edge of
   ``clk`` after ``bist_en`` rises.
3. It waits until the engine has drained, keeps every macro idle for one
   cycle, switches the macros to their BIST ports, and idles one more
   cycle.
4. The March test runs on all ten macros. The 64-word macros are tested
   over their own addresses within the 256-word sweep.
5. The macros idle one cycle, switch back, and idle one more cycle.
6. ``bist_done`` rises with ``bist_fail`` set if any macro failed.
   ``BIST_STATUS`` gives the flag of each macro.

Each macro's wrapper registers the controller's BIST lines before they
reach the macro, so every BIST access, read and compare at a macro comes
one cycle after the controller issues it. A mismatch is held first in one
flag for each 16 bits and reaches the macro's fail flag two cycles after
the capture register holds the data read. The flag of the last read of a
run is final one cycle before the controller samples the flags and raises
``bist_done``.

``bist_done`` rises within 11,000 ``clk`` cycles of the synchronized rise
of ``bist_en``. ``bist_done`` and ``bist_fail`` hold until the next run
starts or a core reset. A run, once started, always completes, even if
``bist_en`` falls before the end. The core stays stopped until the first
rising edge of ``clk`` after ``bist_done`` rises, or the third after
``bist_en`` falls if that is later, and then resumes with every stream
disabled and keys invalid. The register port stays available during a
run, with the refusals of section 5.5.

A core reset abandons a run. If ``bist_en`` is still high when the core
leaves reset, a new run starts. ``bist_en`` must be low while
``test_mode`` is 1, because the macros are then held idle.

11. Test mode
=============

While ``test_mode`` is 1:

* both resets come directly from their ports, without the synchronizers
* every macro is held idle on its functional and BIST ports, in shift and
  capture alike. A capture register loads only in the cycle after a read,
  so no macro output reaches a register
* the fuse loader is idle and ``fuse_req`` is 0
* ``scan_en`` selects scan shift and enables every clock gate.

Every register is a scan flop, on 8 chains. Chain 0 (``scan_in[0]`` to
``scan_out[0]``) holds the ``reg_clk`` domain, chains 1 to 7 the ``clk``
domain. Shift runs with both clocks at 20 MHz.

The test ports are timed with the budgets below, counted like the
functional budgets from the mean clock arrival at the registers. In
mission and BIST modes ``scan_in[0]`` and ``scan_out[0]`` are timed
against ``reg_clk`` and the other test ports against ``clk``.

=================================================== =========== =============== ================
Ports                                               Modes       Input (max)     Output (max)
=================================================== =========== =============== ================
``scan_in``, ``scan_out``, ``bist_done``,           func, bist  2.9 ns          2.9 ns
``bist_fail``
Every clocked port, test and functional             shift       10 ns           10 ns
=================================================== =========== =============== ================

The macros keep round keys and keystream across a core reset, and the
fuse constant and session keys stay in scan flops until a core reset. To
keep them from the scan chains, ``rst_n`` and ``reg_rst_n`` must be
asserted for their minimum length on entry to test mode, before the first
shift clock. After that reset no register holds key material: the core
registers are cleared, the macros cannot be read, and the write-data
holding register of the front end was cleared after the last completed
write. A register write caught by ``reg_rst_n`` is the one case in which
that holding register keeps its data until the next completed write.
