.. ----------------------------------------------------------------------------
.. interface.rst  Ports, beat formats and registers of Dazaifu-RDOQ
.. ----------------------------------------------------------------------------

=======================
Dazaifu-RDOQ interface
=======================

1. Ports
========

The block has two clock domains. The coefficient and level ports run on
``core_clk`` (800 MHz), and the AHB-Lite slave runs on ``fab_clk`` (400 MHz),
which is asynchronous to it. The period of ``fab_clk`` must be at least twice
that of ``core_clk``. The ports are listed below.

==================  ===  =====  ======  ===========================================
Port                Dir  Width  Clock   Description
==================  ===  =====  ======  ===========================================
``core_clk``        in   1              core clock
``core_rst_n``      in   1      async   core reset, active low
``fab_clk``         in   1              fabric clock
``fab_rst_n``       in   1      async   fabric reset, active low
``coef_valid``      in   1      core    beat valid
``coef_ready``      out  1      core    beat accepted
``coef_first``      in   1      core    1 on a header beat, 0 on a coefficient beat
``coef_data``       in   128    core    header or coefficient beat
``lvl_valid``       out  1      core    beat valid
``lvl_ready``       in   1      core    beat accepted
``lvl_first``       out  1      core    first beat of a block
``lvl_last``        out  1      core    last beat of a block
``lvl_data``        out  64     core    four 16-bit signed levels
``lvl_eob``         out  11     core    chosen end of block E, 0 to 1,024
``lvl_rate``        out  24     core    total rate of the chosen path, saturating
``lvl_dist``        out  32     core    total distortion of the chosen path
``ahb_hsel``        in   1      fabric  slave select
``ahb_haddr``       in   16     fabric  byte address
``ahb_htrans``      in   2      fabric  transfer type
``ahb_hwrite``      in   1      fabric  1 for a write
``ahb_hsize``       in   3      fabric  transfer size
``ahb_hwdata``      in   32     fabric  write data
``ahb_hready``      in   1      fabric  bus HREADY
``ahb_hrdata``      out  32     fabric  read data
``ahb_hreadyout``   out  1      fabric  slave ready
``ahb_hresp``       out  1      fabric  0 OKAY, 1 ERROR
``scan_en``         in   1              scan shift enable, 0 in function
``scan_mode``       in   1              test mode, bypasses the reset synchronizers
``scan_in``         in   16             scan chain inputs
``scan_out``        out  16             scan chain outputs
==================  ===  =====  ======  ===========================================

``scan_out`` is tied to 0 in the RTL, and the chains are stitched in the
layout. In function ``scan_en`` and ``scan_mode`` are 0.


2. Coefficient port
===================

2.1 Header beat
---------------

A block starts with one header beat (``coef_first`` = 1). Its fields are given
below. Bits 127 to 50 are ignored.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
1:0      wcode       width w = 4 << wcode (4, 8, 16, 32)
3:2      hcode       height h = 4 << hcode
5:4      class       0 two-dimensional, 1 horizontal (row scan), 2 vertical
                     (column scan), 3 taken as 0
6        plane       0 luma, 1 chroma
17:7     e           initial end of block, 0 to 1,024, a value above w*h is
                     taken as w*h
33:18    dc_step     dequantizer step at position 0, unsigned
49:34    ac_step     dequantizer step at every other position, unsigned
=======  ==========  ==========================================================

2.2 Coefficient beats
---------------------

The header is followed by G = ceil(e/4) coefficient beats (``coef_first`` = 0),
with e already limited to w*h, in reverse order of groups. Beat j (0 to G-1)
holds group g = G-1-j, which is scan positions 4g to 4g+3. A block with e = 0
is the header alone. Lane i, bits [32i+31:32i], holds position 4g+i as follows.

=======  ==============  ======================================================
Bits     Field           Meaning
=======  ==============  ======================================================
17:0     coefficient     signed
31:18    initial level   signed, 14 bits
=======  ==============  ======================================================

Lanes at positions at or above e are ignored.

2.3 Framing
-----------

After reset the input expects a header. A header is recognised only on a beat
with ``coef_first`` = 1 while a header is expected. While a header is expected,
a beat with ``coef_first`` = 0 is accepted and dropped, so the input finds the
next block after a core reset in the middle of a block. While coefficient beats
are expected, ``coef_first`` is ignored, and a header sent there is taken as a
coefficient beat (a protocol violation).


3. Level port
=============

A block leaves as B = max(1, ceil(E/4)) beats, E being the chosen end of block.
Beat i holds scan positions 4i to 4i+3 in scan order, position 4i+l in lane l,
bits [16l+15:16l], each a 16-bit signed level. Positions at or above E give 0,
so a block with E = 0 gives one beat of zeros. The side fields are listed
below.

==============  ==============================================================
Signal          Meaning
==============  ==============================================================
``lvl_first``   1 on beat 0 of a block
``lvl_last``    1 on beat B-1 of a block (with ``lvl_first`` when B = 1)
``lvl_eob``     E, the same on every beat of the block
``lvl_rate``    total rate of the chosen path, saturating at 2^24 - 1, the
                same on every beat
``lvl_dist``    total distortion of the chosen path, the same on every beat
==============  ==============================================================

Blocks leave in the order in which their headers entered.


4. Valid and ready
==================

Both streams follow the usual valid/ready rules. A beat transfers on a rising
``core_clk`` edge at which valid and ready are both 1. A source holds valid and
every data and side field unchanged until the beat transfers. ``coef_ready`` is
a register output, gated only by the synchronized core reset, and never depends
on ``coef_valid`` in the same cycle. ``lvl_valid`` and the level fields are
register outputs in the same way and never depend on ``lvl_ready`` in the same
cycle.

An accepted beat waits in one beat register before it is written to a
coefficient buffer. ``coef_ready`` is 1 in a cycle when that register will be
empty in the next cycle, or when its beat is sure to leave it then. A beat
leaves as follows:

* A beat with ``coef_first`` = 0 while a header is expected is dropped at once.
* A header leaves when a coefficient buffer is free for its block.
* A coefficient beat for the buffer that the trellis may read, which holds the
  oldest block not yet released, leaves unless the trellis reads that buffer in
  the same cycle. Since this is not known a cycle ahead, no beat is taken
  behind it.
* A coefficient beat for the other buffer leaves at once.

The beats of the oldest block not yet released therefore transfer at most every
other cycle. This includes a block that arrives while the core is idle. The
beats of the next block transfer every cycle. The trellis uses one beat per
four positions, so the half rate costs no throughput. ``coef_ready`` is also 0
while the core sees HOLD and a header is expected next (after the beat in the
register, if there is one), and while the core is in reset.

``lvl_ready`` may stay low for any time. The traceback then stops, a block
waits before its trellis starts once the ring has no room for it, and the input
stalls once both buffers are full. No beat is lost and no block is reordered.
``lvl_ready`` reaches only the two-entry output queue. The only case in which
``lvl_valid`` falls without a transfer is a core reset (section 8.1).


5. AHB-Lite slave
=================

5.1 Transfers and responses
---------------------------

An address phase is sampled on a rising ``fab_clk`` edge at which
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1. Only word accesses
(``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) are legal. IDLE and BUSY transfers,
and cycles without ``ahb_hsel``, get a zero-wait OKAY. An ERROR takes two
cycles, as AHB-Lite requires. In the first ``ahb_hreadyout`` is 0 and
``ahb_hresp`` is 1, and in the second both are 1. An ERROR changes nothing.
``ahb_hrdata`` is valid in the last cycle of an OKAY read and has no meaning at
other times. The response to each kind of transfer is given below, the first
matching row applying.

======================================================  =======================
Transfer                                                Response
======================================================  =======================
open during a fabric reset (section 8.2)                ERROR after the reset
``ahb_hsize`` not 2, or ``ahb_haddr[1:0]`` not 0        ERROR
unmapped address                                        ERROR
write to STATUS or FALLBACK_COUNT                       ERROR
access that needs the core while CORE_UP = 0            ERROR
RW* access while the block is not held idle             ERROR
table read, HI write or end-of-block access, held idle  OKAY after waits
any other access                                        OKAY, zero wait
======================================================  =======================

The accesses that need the core are those to the RW* registers, the tables,
the end-of-block array and FALLBACK_COUNT. The block is held idle when
STATUS.IDLE = 1, which implies CTRL.HOLD = 1. An RW* access whose address
phase overlaps the data phase of a CTRL write that clears HOLD is taken as not
held idle. Reads of THRESHOLD, BIT_COST and DIST_SHIFT are RW*
accesses like their writes, so they get ERROR unless the block is held idle.
A LO write only loads LO_HOLD and is zero-wait.

A table read, a HI write or an end-of-block access crosses to the core by a
four-phase request and acknowledge handshake through two-flop synchronizers,
and its data phase waits with ``ahb_hreadyout`` low until the acknowledge
returns. At 800 and 400 MHz, from 8 ``fab_clk`` cycles after the previous
handshake's transfer ended, a fabric reset ended or CORE_UP rose, a write or an
end-of-block read has 5 or 6 wait cycles and a table read 6 or 7, by the phase
of the clocks. A slower ``fab_clk`` can give fewer. A table read waits one
cycle more because the core reads the table macro in an extra cycle. The
handshake follows these rules:

* A request is raised only while the acknowledge is low and no earlier than 4
  cycles after a fabric reset or an abort. A transfer close behind another
  therefore waits longer while the previous acknowledge falls.
* The core acts on a rising edge of the synchronized request. Its flop of the
  previous request resets to 1, so a request that is high when a core reset
  ends is not taken as new.
* The acknowledge rises only while the request is still high, so a request
  withdrawn by a fabric reset or an abort leaves no acknowledge behind.
* A waiting access is aborted when CORE_UP falls, and its ERROR begins on the
  next ``fab_clk`` edge.
* A write that the core has started completes there, even when its transfer
  ends with ERROR because of a fabric reset or an abort.

5.2 Address map
---------------

The registers and tables are mapped as listed below. Every other address is
unmapped. Access RW* means read and write, accepted only while the block is
held idle.

===============  ===================  ======  =====  ===========================
Address          Name                 Access  Reset  Content
===============  ===================  ======  =====  ===========================
0x0000           CTRL                 RW      0      control
0x0004           STATUS               RO      0      status
0x0008           THRESHOLD            RW*     0      survivor threshold T
0x000C           BIT_COST             RW*     0      cost of one literal bit
0x0010           DIST_SHIFT           RW*     0      distortion scale
0x0014           FALLBACK_COUNT       RO      0      steps that took the fallback
0x1000 + 8i      BASE_LO[i]           RW*     none   base word i, costs 0 and 1
0x1004 + 8i      BASE_HI[i]           RW*     none   base word i, costs 2 and 3
0x1800 + 8i      RANGE_LO[i]          RW*     none   range word i, costs 0 and 1
0x1804 + 8i      RANGE_HI[i]          RW*     none   range word i, costs 2 and 3
0x1C00 + 4j      EOB[j]               RW*     none   end-of-block array entry j
===============  ===================  ======  =====  ===========================

The index i runs from 0 to 255 for the base table (up to 0x17FC) and from 0 to
127 for the range table (up to 0x1BFC). The index j runs from 0 to 85 (up to
0x1D54). The word and index layouts are those of the specification
(``doc/spec.rst``, sections 5.2 and 5.3).

5.3 Register fields
-------------------

The fields of every register are given below. Reserved bits read 0, and writes
to them are ignored.

==================  ======  ====================================================
Register            Bits    Field
==================  ======  ====================================================
CTRL                0       HOLD: stop taking new blocks
STATUS              0       IDLE: HOLD = 1, seen by the core, no block in
                            flight, CORE_UP = 1
STATUS              1       CORE_UP: the core is out of reset
THRESHOLD           19:0    T
BIT_COST            15:0    cost of one literal bit
DIST_SHIFT          3:0     right shift of the squared error
FALLBACK_COUNT      31:0    steps that took the fallback since the core reset,
                            modulo 2^32, as copied while held idle
BASE_LO, RANGE_LO   15:0    cost[0]
BASE_LO, RANGE_LO   31:16   cost[1]
BASE_HI, RANGE_HI   15:0    cost[2]
BASE_HI, RANGE_HI   31:16   cost[3]
EOB                 15:0    entry j
==================  ======  ====================================================

A block is in flight from the transfer of its header until the transfer of its
last level beat. While HOLD is seen, the core takes no new header. Blocks whose
header was taken run to the end, and their remaining coefficient beats must
still be sent. IDLE rises within 8 ``fab_clk`` cycles after the last such block
has left. IDLE reads 0 while HOLD is 0 and while CORE_UP is 0. HOLD takes its
new value on the edge that ends the CTRL write's data phase, unless the fabric
reset asserts on that edge (section 8.2). A STATUS read
whose data phase is one of the 6 ``fab_clk`` cycles after that edge reads
IDLE = 0, and with nothing in flight one in the 7th reads 1. A CTRL write of
HOLD = 1 while HOLD is 1 changes nothing, and the 6 cycles count from the write
that set it. CTRL writes are zero-wait and HOLD may be set again right after it
is cleared. The core sees every low pulse of HOLD, which lasts at least two
``core_clk`` cycles, and the 6 cycles let the core's answer to it reach IDLE,
so an IDLE left from before the pulse is never read.

THRESHOLD, BIT_COST and DIST_SHIFT are copied into the core only when the core
sees HOLD fall while it is idle. A core reset leaves the copy as it was. Until
the first copy after power-up the core's configuration is unknown, and the
tables and the end-of-block array have no reset either. The block must
therefore be held, loaded and released once before the first block is sent.

A write to BASE_LO or RANGE_LO is held in one fabric register, LO_HOLD.
LO_HOLD resets to 0. A write to BASE_HI[i] or RANGE_HI[i] stores LO_HOLD and
its own data together as word i in every survivor's copy of that table.
LO_HOLD is shared by both tables and does not depend on the index, so the LO
half of a word is written just before its HI half. A read of a LO or HI
address returns that half of slot 0's copy, and all copies are equal.

A FALLBACK_COUNT read is zero-wait and returns a fabric copy of the core's
counter, loaded at the end of every ``fab_clk`` cycle in which STATUS.IDLE
is 1, so a read whose data phase is the first such cycle returns the copy from
before it. While the block runs it returns the count as it stood when the block
was last held idle. The copy clears with a fabric reset and while CORE_UP is 0.
The core's counter wraps at 2^32 and clears with a core reset.

A read of CTRL, THRESHOLD, BIT_COST or DIST_SHIFT returns the register file's
value. STATUS read data is the value of IDLE and CORE_UP during the data
phase, not at the address phase.

5.4 Loading sequence
--------------------

Tables and configuration are loaded as follows:

1. Write CTRL.HOLD = 1.
2. Read STATUS until IDLE = 1.
3. Write THRESHOLD, BIT_COST, DIST_SHIFT, the table words (each LO before its
   HI) and the end-of-block entries.
4. Write CTRL.HOLD = 0. The core copies the configuration and takes blocks
   again.


6. Where requests meet
======================

Every place where two requests can meet on one resource is listed below with
its outcome. Where the outcome depends on the order, both orders are legal and
the row says so.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Rate tables, end-of-block array, configuration
     - AHB-Lite access and block traffic
     - The access gets ERROR and changes nothing unless the block is held idle.
       The trellis and the AHB-Lite slave therefore never use them together.
   * - Coefficient buffer macro
     - Trellis read and beat write in one cycle
     - The read goes first and the beat stays in the beat register for the
       cycle. ``coef_ready`` was already 0 behind it (section 4). No beat is
       lost.
   * - Traceback macro
     - Traceback reader and writer in one cycle
     - A final word goes first and the reader waits a cycle. A decision word
       waits in its write register for a cycle, and then the reader keeps off
       its macro for a cycle. Only the reader's timing changes; the trellis does
       not wait.
   * - Traceback ring
     - New block and words still to be read
     - A block starts once its first word is free and at most six of its
       1 + ceil(e/4) words are still to be read. Its highest decision word,
       written first, waits until the reader has freed them. With the output
       ready no cycle is lost, two full blocks (514 words of the 512) with
       short blocks between them included. With ``lvl_ready`` low the trellis
       and then the input wait.
   * - HOLD and the coefficient port
     - HOLD set while a header is on the port
     - The order is free. The header is either taken, and its block runs to the
       end before IDLE rises, or it waits until HOLD is cleared.
   * - HOLD and blocks in flight
     - HOLD set while blocks are in flight
     - The blocks finish and leave, and IDLE rises once the last one is out.
   * - HOLD and RW* accesses
     - CTRL write clearing HOLD, then an RW* access
     - The access gets ERROR from the transfer whose address phase overlaps
       the CTRL write's data phase.
   * - HOLD and the configuration copy
     - CTRL write setting HOLD right after one clearing it
     - Allowed. The core sees HOLD fall and copies the configuration if it is
       idle, and IDLE reads 0 for the 6 cycles of section 5.3.
       The configuration cannot change before IDLE reads 1 again.
   * - HOLD and a core reset
     - CTRL write clearing HOLD while CORE_UP = 0
     - The core may miss the fall and keep the configuration it held before
       the reset. HOLD is cleared only while CORE_UP = 1.
   * - LO_HOLD
     - LO writes to either table, then a HI write
     - The HI write stores the last LO value written, whatever its table or
       index.
   * - Core
     - AHB-Lite access and core reset
     - ERROR while CORE_UP is 0, a waiting access included (section 8.1).
   * - Fabric register file
     - AHB-Lite access and fabric reset
     - ``ahb_hreadyout`` is low during the reset, and a transfer left open by
       it is answered with ERROR after it (section 8.2), unless CORE_UP is 0
       while the reset is asserted (section 8.3).
   * - Request and acknowledge
     - Table access and fabric reset or CORE_UP falling
     - The transfer ends with ERROR and its request is withdrawn. A write that
       the core has started still changes its word (section 5.1).
   * - FALLBACK_COUNT
     - Read and core reset
     - A read whose address phase is sampled on or before the second
       ``fab_clk`` edge after ``core_rst_n`` falls may return the old count,
       zero or a mix. Later reads get ERROR until CORE_UP rises.


7. Clock domains
================

The two domains cross only through two-flop synchronizers. HOLD and the request
go from the fabric to the core, IDLE and the acknowledge from the core to the
fabric, and CORE_UP from the raw core reset to the fabric. Table data, the
configuration and the fallback count are held static by these signals while
they cross, through a fabric reset too. A core reset clears the fallback count
while the fabric may copy it (section 6). No port of one domain depends on the
other clock.


8. Resets
=========

Each domain has its own reset. With ``scan_mode`` at 0, a reset asserts on the
second edge of its clock after the raw reset falls and releases on the fourth
edge after it rises. A pulse shorter than a clock period is still caught.
Either reset may occur at any time, alone or with the other, and each then acts
as described below.

The ports that the reset holds at 0 are listed below, with the edge of their
clock after which they are 0, edge 1 being the first rising edge after the
raw reset falls. A transfer sampled on that edge or an earlier one still takes
place. Before the first such edge after power-up the outputs are undefined.

================================  ==============  ============  ===========
Ports                             Raw reset       Clock         0 after edge
================================  ==============  ============  ===========
``coef_ready``, ``lvl_valid``     ``core_rst_n``  ``core_clk``  2
``ahb_hreadyout``, ``ahb_hresp``  ``fab_rst_n``   ``fab_clk``   2
================================  ==============  ============  ===========

A fall inside the setup window of the first synchronous flop before an edge
may be seen one edge later, and the ports are then 0 after the third edge. A
rise inside the recovery window of the catch flops likewise delays the release
by one edge. With ``scan_mode`` at 1 the ports follow the raw reset at once.

8.1 Core reset alone
--------------------

The events of a core reset are listed below in order.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Time
     - Event
   * - ``core_rst_n`` falls
     - Beats on the first two ``core_clk`` edges after the fall still
       transfer, and their blocks are discarded with the rest.
   * - Second ``core_clk`` edge after the fall
     - The core is in reset. ``coef_ready`` and ``lvl_valid`` are 0, and every
       block in flight is discarded. A block being sent on the level port stops
       without ``lvl_last``.
   * - Second ``fab_clk`` edge after the fall
     - CORE_UP is 0. An address phase sampled on this edge still sees
       CORE_UP = 1, and a later access that needs the core gets ERROR. One
       whose data phase is waiting on the handshake ends with ERROR, unless its
       acknowledge came first. Such a write may or may not have changed its
       word, which is then written again.
   * - Fourth ``core_clk`` edge after the rise
     - The core leaves reset, idle, with its ring and buffers empty. The first
       beat can transfer on the fifth edge at the earliest.
   * - Fourth ``fab_clk`` edge after the rise
     - CORE_UP is 1. A STATUS read whose address phase ends on this edge
       returns CORE_UP = 1. An access that needs the core is judged at its
       address phase and is served from the address phase that ends on the
       fifth edge. With HOLD = 1 and nothing sent, IDLE reads 1 at most 8
       ``fab_clk`` cycles after CORE_UP rises.

After the reset the input drops beats with ``coef_first`` = 0 until a header,
so a source that was in the middle of a block may finish it or start a new one
with a header. The receiver drops a block that stopped without ``lvl_last``,
and the next beat with ``lvl_first`` starts a new block. No beat of a discarded
block appears after the reset.

The rate tables, the end-of-block array and the core's copy of THRESHOLD,
BIT_COST and DIST_SHIFT keep their contents. The core makes no copy when it
leaves reset. The fallback counter and the fabric copy of it clear. The
register file, HOLD included, is not touched, so blocks sent after the reset
run on the configuration held before it.

An access whose address phase ends on one of the first four ``fab_clk`` edges
after ``core_rst_n`` rises still sees CORE_UP = 0. An access to an RW*
register, a table, the end-of-block array or FALLBACK_COUNT then gets ERROR,
and CTRL and STATUS are served with OKAY.

8.2 Fabric reset alone
----------------------

While the internal fabric reset is asserted, ``ahb_hreadyout`` and
``ahb_hresp`` are 0 and no transfer completes. The slave keeps one flop
without reset that tells whether a data phase of its own is open. It follows
the bus in every cycle, in reset or not. On an edge with ``ahb_hready`` at 1 it
takes ``ahb_hsel`` and ``ahb_htrans[1]`` ANDed, and otherwise it holds. A data
phase that is open when the reset ends is answered with ERROR in the first two
cycles after the reset, and the next address phase is sampled at the end of
the second. The ERROR changes no register, and only a table or end-of-block
write can still change its word (see below).

At power-up the flop holds no meaning, and on a bus that wires HREADY from
``ahb_hreadyout`` it is not updated during the reset. It therefore clears on
every edge with ``ahb_hready`` at 0 at which the fabric reset is asserted and
CORE_UP is 0, which power-up ensures since both raw resets are low. The
outcome for each transfer is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Outcome
   * - Data phase ending on the edge where the reset asserts
     - Completes as usual. Its register write is overtaken by the reset. A
       CTRL write leaves HOLD as it was, and the reset clears HOLD on the next
       edge together with the configuration.
   * - Address phase sampled on that edge, so that its data phase is in the
       reset
     - ERROR after the reset
   * - Data phase waiting on the core when the reset asserts
     - ERROR after the reset
   * - Address phase sampled during the reset (a bus with other slaves drives
       HREADY to 1 there)
     - ERROR after the reset
   * - Address phase held by HREADY at 0 during the reset (a single-slave
       bus)
     - Sampled in the first cycle after the reset, or after an owed ERROR, and
       served as usual
   * - None, the bus idle with or without ``ahb_hsel``
     - No response, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 from the first
       cycle after the reset
   * - Data phase open on an edge with ``ahb_hready`` at 0 while the fabric
       reset and CORE_UP = 0 overlap
     - OKAY after the reset (section 9)

The register file returns to its reset values, LO_HOLD and the fabric copy of
FALLBACK_COUNT included. CORE_UP, the tables, the end-of-block array and the
core's configuration are not touched. The coefficient and level ports go on,
and blocks in flight finish on the configuration the core holds. If HOLD was 1,
the reset clears it. A core that is idle then sees HOLD fall, copies the reset
values and takes blocks again with a threshold, bit cost and shift of 0. A
core with blocks in flight makes no copy and keeps its configuration. A table
or end-of-block access whose handshake was under way may still be completed by
the core, so a write may have changed its word although it is answered with
ERROR. Such a word holds either its old value or the whole value written, the
LO half from LO_HOLD as it stood when the HI write's request rose. No request is raised for 4 cycles after the reset.

An access in the first cycle after the reset ends is served against the reset
values. An RW* access gets ERROR because HOLD is 0, and CTRL and STATUS are
served with OKAY. If an ERROR is owed from the reset, it comes first.

8.3 Both resets
---------------

When both resets overlap, each domain acts as described above, and the order
in which they end is free. CORE_UP depends only on the core reset. Power-up
is such an overlap. A data phase of the slave that is open while both are
asserted ends with OKAY (sections 8.2 and 9).


9. Known limitations
====================

The known weaknesses of the port behaviour are listed below.

* A data phase of the slave that is open while the fabric reset is asserted
  and CORE_UP is 0 ends with OKAY after the reset, although its transfer did
  nothing. A write is then lost without an ERROR. The slave's record of an open
  data phase has no reset and holds no meaning at power-up, and a single-slave
  bus keeps HREADY at 0 through the reset, so the record is cleared while both
  resets overlap (section 8.2). The register file is at its reset values after
  such an overlap and is written again in any case.
* A table or end-of-block write cut off by a fabric reset or by CORE_UP falling
  is answered with ERROR but may have changed its word. Software writes the
  word again.
* A FALLBACK_COUNT read whose address phase is sampled on or before the second
  ``fab_clk`` edge after ``core_rst_n`` falls may return the old count, zero or
  a mix (section 6).
