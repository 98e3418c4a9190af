=======================================
PME Force Unit: Interface Specification
=======================================

1 Overview
==========

The ``pme`` block is one interlaced particle-mesh Ewald force unit. It receives
particle records and configuration packets on a 128-bit stream in the network
clock domain, exchanges real-space grids and spectra with the chip's FFT engine
over a 256-bit credit link in the core clock domain, and returns one 128-bit
force record per gathered particle on the network side. This document gives
everything that is visible at the ports. The arithmetic that produces each
field is given in the plan (PME Force Unit: Design Plan, section 3), and the
Python reference model implements both documents bit for bit.

2 Ports
=======

The ports are listed below. Every output is driven from a register, and every
input except the clocks and ``scan_en`` is captured by a register at the pin.

.. table:: Port list

   =================  ===  =====  =========  ===============================================
   Port               Dir  Width  Clock      Function
   =================  ===  =====  =========  ===============================================
   ``clk``            in   1                 core clock, 937.5 ps
   ``rst_n``          in   1      clk        core reset, synchronous, active low
   ``net_clk``        in   1                 network clock, 1250 ps, asynchronous to clk
   ``net_rst_n``      in   1      net_clk    network reset, synchronous, active low
   ``net_in_valid``   in   1      net_clk    input record valid
   ``net_in_ready``   out  1      net_clk    input record accepted when valid is high
   ``net_in_config``  in   1      net_clk    record is a configuration packet
   ``net_in_data``    in   128    net_clk    particle record or configuration packet
   ``net_out_valid``  out  1      net_clk    force record valid
   ``net_out_ready``  in   1      net_clk    force record taken when valid is high
   ``net_out_data``   out  128    net_clk    force record
   ``fft_tx_valid``   out  1      clk        beat to the FFT engine
   ``fft_tx_last``    out  1      clk        last beat of a transmit transfer
   ``fft_tx_data``    out  256    clk        real-space or spectral beat
   ``fft_tx_credit``  in   1      clk        one transmit credit returned by the engine
   ``fft_rx_valid``   in   1      clk        beat from the FFT engine
   ``fft_rx_last``    in   1      clk        last beat of a receive transfer
   ``fft_rx_data``    in   256    clk        spectral or potential beat
   ``fft_rx_credit``  out  1      clk        one receive credit returned to the engine
   ``scan_en``        in   1                 scan shift enable
   ``scan_in``        in   9                 scan chain inputs, 0 to 7 on clk, 8 on net_clk
   ``scan_out``       out  9                 scan chain outputs
   =================  ===  =====  =========  ===============================================

Both streams on the network side use a valid/ready handshake. A transfer takes
place on a rising edge of ``net_clk`` where valid and ready are both high. Valid
must not depend on ready, and the sender must hold a record stable until it is
taken.

3 Records and packets
=====================

3.1 Particle record
-------------------

A record with ``net_in_config`` low is a particle. Its fields are given below.
Coordinates are unsigned with 16 fraction bits in the length unit of the
simulation. The charge is a signed two's complement value with 16 fraction bits.

.. table:: Particle record

   ==========  ======  ===========================================
   Bits        Field   Format
   ==========  ======  ===========================================
   [31:0]      x       unsigned, 16 fraction bits
   [63:32]     y       unsigned, 16 fraction bits
   [95:64]     z       unsigned, 16 fraction bits
   [127:96]    q       signed, 16 fraction bits
   ==========  ======  ===========================================

3.2 Configuration packets
-------------------------

A record with ``net_in_config`` high is a configuration packet. Bits [3:0]
select its type, as listed below. Bits not named in the table are ignored.

.. table:: Configuration packets

   ====  ============  =================================================================
   Type  Name          Fields
   ====  ============  =================================================================
   0     no operation  none
   1     origin        [36:32] origin x, [44:40] origin y, [52:48] origin z, in mesh cells
   2     scale         [63:32] grid scale, unsigned, 24 fraction bits, mesh cells per length unit
   3     mode          [33:32] 0 clear and spread, 1 transform, 2 gather, 3 no operation
   4     influence     [14:4] pair index P, [95:64] value 2P, [127:96] value 2P+1
   5-15  reserved      treated as no operation
   ====  ============  =================================================================

The influence table holds 4,096 signed 32-bit values, one for each point of the
tile's part of the spectrum (section 5.2). Its memory word ``w`` holds values
4w to 4w+3, so a word is written by two packets. A packet with an even pair
index is held in a staging register. A packet with an odd pair index writes
word P/2 with its own two values in the upper half and the staged values in the
lower half. The staging register is cleared by ``rst_n``. The table is not
cleared by either reset.

3.3 Force record
----------------

One force record leaves for every particle of a gather phase, in the order in
which the particles arrived. Its fields are signed two's complement values.

.. table:: Force record

   ==========  ========  ==================================================
   Bits        Field     Meaning
   ==========  ========  ==================================================
   [31:0]      Fx        force on the particle along x
   [63:32]     Fy        force along y
   [95:64]     Fz        force along z
   [127:96]    energy    charge times the averaged potential at the particle
   ==========  ========  ==================================================

4 Operation
===========

4.1 Phases
----------

A time step is driven by three mode packets. The block runs the phases below in
order. Cycle counts are for two lanes per grid.

.. table:: Phases of a time step

   =====================  ==============================================  ==============================
   Phase                  Started by                                      Length
   =====================  ==============================================  ==============================
   clear                  mode packet, clear and spread                   256 cycles
   spread                 end of the clear                                32 cycles per particle
   send                   mode packet, transform                          1,024 beats out
   k-space pass           end of the send                                 4,096 beats in and 4,096 out
   receive                end of the k-space pass                         1,024 beats in
   gather                 mode packet, gather                             32 cycles per particle
   =====================  ==============================================  ==============================

The three packets of a mode are applied only in order of arrival. Once a
clear-and-spread packet has been applied, a mode packet out of the order of
the table, such as a gather straight after a spread or two transforms in a
row, is still applied, and its phase acts on the grids as they stand.
Particles are sent by the network twice, once after the clear-and-spread
packet and once after the gather packet.

4.2 Admission of records
------------------------

The record at the head of the input FIFO is handled as follows.

* A configuration packet waits until the current phase has finished, and is
  then applied and removed. The phase has finished when, for the mode last
  applied:

  - clear and spread: the clear is done, the particle buffers, the spline unit
    and the lanes are empty, and the last spread write has landed;
  - transform: the last potential beat has been written;
  - gather: the particle buffers, the spline unit and the lanes are empty, and
    the last force record has been written into the force FIFO;
  - no mode applied since a reset: at once.

* A particle record is moved into the particle buffers if the mode last applied
  is clear-and-spread or gather and its clear is done. It waits while the clear
  of a clear-and-spread packet runs, or while the particle buffers, which hold
  512 records, are full.
* A particle record is removed and discarded if the mode last applied is
  transform, or no mode has been applied since a reset (section 6).

Configuration packets are never placed in the particle buffers. A gather
particle enters the lanes only when a place for its force is reserved in the
force FIFO, and no particle enters the lanes unless it can run all its cycles
without a stall.

4.3 Requests that meet
----------------------

The outcome where two requests meet on one resource is given below.

.. table:: Outcomes of colliding requests

   =====================================================  =================================================
   Case                                                   Outcome
   =====================================================  =================================================
   Two particles contribute to one grid point in spread   both contributions are added; the order is free
                                                          because the addition wraps modulo 2^32
   Back-to-back particles on one grid word, at any        the later read takes the earlier sum by
   distance inside the read-modify-write window           forwarding; the result equals sequential updates
   An earlier access in the window was masked (off tile)  it does not forward, and the later read uses
                                                          the memory word
   Mode packet directly behind the last particle          applied after that particle's last write lands
   Gather packet directly behind the transform packet     applied after the last potential beat is written
   Influence packet during the k-space pass               applied after the pass and the receive end
   Clear-and-spread packet during a gather                applied after the last force is in the force FIFO
   Particle directly behind a clear-and-spread packet     waits until the clear is done, then is spread
   Particle outside a spread or gather phase              discarded
   fft_tx_credit and a transmitted beat in one cycle      the credit count is unchanged
   fft_rx_valid without a credit held by the engine       protocol error; the beat may be lost
   =====================================================  =================================================

5 FFT link
==========

5.1 Credits
-----------

Both directions use one credit per beat. The transmit side holds no credit
when ``rst_n`` rises and sends a beat only while it holds one. Each cycle with
``fft_tx_credit`` high adds one credit, from the first clk edge at which
``rst_n`` is seen high. The engine must not hand out more than 63 credits at
once.

The receive side has a buffer of 8 beats. After ``rst_n`` the block returns its
8 credits on ``fft_rx_credit`` in 8 consecutive cycles, the first sampled at
the fourth clk edge at which ``rst_n`` is seen high, and then one for each beat
that leaves the buffer. The engine sends a beat only while it holds a credit.

The engine's end of the link is reset by the same ``rst_n`` as the block. This
is an integration rule: while ``rst_n`` is low the block drives
``fft_tx_valid`` and ``fft_rx_credit`` low and ignores ``fft_rx_valid`` and
``fft_tx_credit``.

5.2 Transfers and beat layouts
------------------------------

Four transfers run in each transform. The block marks the last beat of each of
its own transfers with ``fft_tx_last``. A receive transfer ends after its
stated beat count, or earlier at a beat that carries ``fft_rx_last``. When the
spectra transfer ends early, the scaled spectra transfer has one beat for each
spectral beat received, and its last beat carries ``fft_tx_last``. Grid words
that an early-ended potential transfer does not write keep their contents.

.. table:: Transfers of a transform

   ===============  =========  =====  ===================
   Transfer         Direction  Beats  Layout
   ===============  =========  =====  ===================
   charge grids     to engine  1,024  real-space beat
   spectra          from       4,096  spectral beat
   scaled spectra   to engine  4,096  spectral beat
   potential grids  from       1,024  real-space beat
   ===============  =========  =====  ===================

A real-space beat carries whole grid words. Beat ``n`` (0 to 1,023) belongs to
grid A for n < 512 and to grid B otherwise. With ``m`` = n mod 512, it covers
local z = m[2:0] and z + 8, local y = m[6:3], and local x = 4 m[8:7] + i for
i = 0 to 3. The point (x, y, z + 8h) is in bits [64i + 32h + 31 : 64i + 32h].

A spectral beat carries one point of each grid. Beat ``m`` (0 to 4,095) is the
spectral point with local indices kx = m[3:0], ky = m[7:4], kz = m[11:8]. Bits
[31:0] and [63:32] are the real and imaginary parts for grid A, [95:64] and
[127:96] those for grid B. Bits [255:128] are sent as zero and ignored on
receipt.

The FFT engine's forward transform is exp(-2 pi i k n / 32) on each axis.
Only with that sign does the phase factor exp(-i pi p / 32) refer grid B's
spectrum to grid A's points (PME Force Unit: Design Plan, section 3.4).

6 Resets
========

6.1 Lengths and effects
-----------------------

Each reset is synchronous and active low, and clears its own domain. The
minimum lengths below cover the port register and the reset fan-out register
of each domain, and that of ``rst_n`` also covers a network reset handshake
that the core reset meets (section 6.3).

.. table:: Resets

   ==============  =================  ========================================================
   Reset           Minimum length     Effect
   ==============  =================  ========================================================
   ``rst_n``       4 clk cycles plus  clears the core: sequencer, particle buffers, spline,
                   4 net_clk cycles   lanes, bank units, k-space unit, force unit, FFT link
   ``net_rst_n``   4 net_clk cycles   clears the network side and empties both FIFOs
   ==============  =================  ========================================================

A core reset alone stops the core side of both FIFOs, which neither reads nor
writes until the reset ends. Their contents are kept, so records in the input
FIFO stay there and ``net_in_ready`` follows the input FIFO's space, and force
records already in the force FIFO still leave on ``net_out``. After a core
reset the block has no mode applied. Particle records that reach the head are
discarded, and transform and gather packets are removed without effect, until a
clear-and-spread packet is applied. Origin, scale and influence packets are
applied as usual. The charge grids, potential grids and influence table are not
cleared.

A network reset alone empties both FIFOs through a request and acknowledge
handshake with the core side, so that no synchronizer samples a pointer while it
is cleared. The request is raised at the first edge at which ``net_rst_n`` is
seen low. A reset that meets the release phase of a handshake raises it
instead at the first edge at which that handshake's acknowledge is seen low
(section 6.3). The request is held while the reset lasts. The core side takes
no record from the input FIFO and writes no force into the force FIFO from at
most 3 clk cycles after the request rises until both FIFOs have been emptied.
On the request the core ends a spread or gather phase: it discards the particle
buffers, lets the particle in the lanes finish without writing its force, and
returns to the state with no mode applied. A transform that is running
completes unchanged. ``net_in_ready`` and ``net_out_valid`` stay low from the
first edge at which ``net_rst_n`` is seen low until the handshake has ended,
which takes at most 123 clk cycles plus 16 net_clk cycles after ``net_rst_n``
rises. After a network reset alone, ``net_in_ready`` is still low at each of
the first 8 edges at which ``net_rst_n`` is seen high. A core reset that begins
during the handshake can open the ports earlier (section 6.3).

Both resets together clear both domains. The handshake then ends only after
both have risen (section 6.3), and the bound above counts from the later of the
two rising. When both resets are applied after power-up, each must last its
own minimum length. At power-up, when no register holds a known value, both
resets must be low together for at least 4 clk cycles plus 4 net_clk cycles.
``net_in_ready`` and ``net_out_valid`` are then known from the first cycle
after that overlap.

A transfer can still take place at the first edge at which a reset is sampled
low, because the port registers load their reset values at that edge. None
takes place after it. A record taken at the first edge at which ``net_rst_n``
is seen low is discarded with the input FIFO. A record taken at the edge before
may be applied or discarded, because its write pointer and the request cross in
separate synchronizers. A record taken earlier may still be applied. A network
reset that meets a running transform leaves the mode at transform, so the next
configuration packet waits for the transform to end. The input FIFO and the
force FIFO hold 8 records each, so up to 8 records are accepted during a core
reset alone, and up to 8 forces plus the one in the output register still
leave after it.

6.2 Clock ratio
---------------

The rules of section 6.1 hold at every ratio N/T of the ``net_clk`` period N
to the ``clk`` period T from 1/8 to 8. At the present T of 937.5 ps that is a
net_clk period of 117.2 ps to 7,500 ps, and the present N of 1,250 ps is a
ratio of 1.33. No rule compares a count of cycles of one clock with a count of
the other (section 6.3).

6.3 Derivation of the rules
---------------------------

The handshake has four phases on the network side. In the request phase the
request is high and the network side waits for the acknowledge. The cleared
phase lasts one cycle and clears the network pointers. In the release phase
the request is low and the network side waits for the acknowledge to fall,
after which the ports open. The core side neither clears its pointers nor
acknowledges while the ``rst_n`` pin is low. Otherwise it raises the
acknowledge once it has ended its phase, or at once while its core reset
register is still high, and drops it when it sees the request low.

A network reset in the request or cleared phase does not restart the
handshake. The request stays high, the link returns to the request phase, and
once the reset register has fallen the network side waits for the acknowledge
to be seen high again, so an acknowledge seen before the reset does not count.
An acknowledge that is still high answers at once, and the network pointers
are cleared again. The request rises only while the acknowledge is seen low,
so a network reset in the release phase keeps the request low until the
acknowledge is seen low, because the core may still hold the acknowledge of
the request that has just fallen. The request then rises again, whether or not
the reset has ended, and a whole handshake follows. Like ``net_rst_n`` for the
request, ``rst_n`` reaches the acknowledge register and the core-side pointer
clear at the pin, without the core reset register between.

A core reset that begins during a handshake holds the acknowledge low. In the
request phase the network side then waits for the core reset to end. In the
cleared and release phases it can see the acknowledge fall before the core has
seen the request low, and open its ports early. Both FIFOs were emptied in the
cleared phase and the core is held by its reset, so no record is lost or
repeated, but the 8 edges of section 6.1 are not kept.

The rules are derived below. Every synchronizer has two stages, and a signal
that changes just after an edge is taken by the second edge after the change,
so a synchronizer passes it within 2 cycles plus 1 for the phase.

- *Stale acknowledge.* The request rises only while the acknowledge is seen
  low. The core drops the acknowledge only after it has seen the request low,
  or while ``rst_n`` is low, and raises it again only while it sees the request
  high, so an acknowledge seen high after the request has risen answers that
  request at any ratio.
- *Core reset alone, 4 clk plus 4 net_clk cycles.* A core reset that begins
  just after the core has raised the acknowledge can let the network side see
  that acknowledge, pass through the cleared phase, lower the request and then
  see the acknowledge low, held so by ``rst_n``. The request falls at most 4
  net_clk cycles after the acknowledge rose. The core must see it low before
  the first clk edge at which ``rst_n`` is seen high, or it would raise the
  acknowledge again, and clear its FIFO pointers, while the ports are open. It
  sees the fall within 3 clk cycles, so the reset must last 3 clk cycles plus
  4 net_clk cycles, and 4 clk cycles plus 4 net_clk cycles leave one clk cycle
  to spare.
- *Network reset alone, 4 net_clk cycles.* The request, once raised, is held
  until the acknowledge is seen, whatever the length of the reset, so the
  handshake adds nothing to the 4 cycles of the port and reset registers.
- *Power-up, 4 clk plus 4 net_clk cycles together.* The link state that
  ``net_rst_n`` gives depends on whether the acknowledge is seen high, so it is
  known only once the acknowledge is. From the start of the overlap, the
  acknowledge is known within 1 clk cycle, the network synchronizer passes it
  within 3 net_clk cycles, and the request is known at that edge. The core sees
  the request within 3 clk cycles more, that is within 4 clk cycles plus 3
  net_clk cycles, and its reset register is still high 1 clk cycle after the
  overlap ends. An overlap of 4 clk cycles plus 4 net_clk cycles covers this
  with 1 clk cycle and 1 net_clk cycle to spare. An overlap of 4 cycles of the
  slower clock alone would not do. At N/T = 1 with the network reset asserted
  first, the core's request synchronizer still holds an unknown value when
  the acknowledge register first loads from it after ``rst_n`` rises, and the
  network side can take that unknown acknowledge.
- *Handshake length, 123 clk plus 16 net_clk cycles.* A network reset in the
  release phase raises the request again once the acknowledge is seen low.
  The request fell before the reset began, the core drops the acknowledge
  within 3 clk cycles of that, and the network side sees it low within 4
  net_clk cycles more, 3 through its synchronizer and 1 for the link state
  register. The reset lasts at least 4 net_clk cycles, so the request rises at
  most 3 clk cycles after ``net_rst_n`` rises, where a request raised at the
  first edge at which ``net_rst_n`` is seen low rises at least 4 net_clk cycles
  before. A handshake whose request rises with the reset ends at most 120 clk
  cycles plus 12 net_clk cycles after the reset rises, and the bound adds
  those 3 clk cycles and 4 net_clk cycles.
- *FIFOs.* Each pointer crosses in Gray code, and each side computes its fill
  level from a late copy of the other side's pointer, which can only hide
  space or records. ``net_in_ready`` counts the record in the port register
  and the one that may be taken at the same edge, and the sequencer reserves a
  force FIFO place for every gather particle in the lanes, so the depth of 8
  limits only the throughput.
- *Clock ratio.* No derivation above compares a count of one clock with a
  count of the other, so the rules hold at any ratio. The core sees the
  request within 3 clk cycles, the bound on the length of the handshake counts
  each clock's own cycles, and the 8 edges before ``net_in_ready`` rises hold
  even with no delay in the core. The bench checks the rules at N/T of 1/8,
  0.75, 1.0, 1.33, 2.5 and 8.

7 Scan
======

In shift mode (``scan_en`` high) every flip-flop is on one of nine chains.
Chains 0 to 7 hold the flip-flops of ``clk`` and chain 8 those of ``net_clk``.
Every clock gate is open while ``scan_en`` is high. No chain ends on the first
stage of a synchronizer. The chains are inserted after synthesis, so in the RTL
``scan_out`` is driven low.
