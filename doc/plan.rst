=============================
PME Force Unit: Design Plan
=============================

1 Design
========

The block is one interlaced particle-mesh Ewald force unit of a molecular
dynamics accelerator. The chip carries eight of them. Each owns a 16x16x16 tile
of the 32x32x32 global mesh. Particles are spread into two charge grids, grid B
sitting half a cell off grid A on every axis. Both grids go to the chip's FFT
engine, their spectra are scaled by the influence function in the k-space unit
(grid B's also by its half-cell phase factor), and the returned potentials are
gathered into one averaged force per particle. The block is closed flat as one
level, ``pme``, on ASAP7 with the approved cell list at 937.5 ps.

The ports, packets, beat layouts and reset behaviour are given in the interface
specification (PME Force Unit: Interface Specification). This document gives the
arithmetic, the organization of the units and the physical plan.

2 Parameters
============

The design has one sizing parameter, listed below.

.. table:: Parameters

   ==================  =======  =====  ==================================================
   Name                Values   Set    Effect
   ==================  =======  =====  ==================================================
   ``LANES_PER_GRID``  1, 2, 4  2      spread and gather take 64/LANES_PER_GRID cycles
                                       per particle
   ==================  =======  =====  ==================================================

3 Arithmetic
============

All shifts are arithmetic (rounding toward minus infinity) and every result is
kept to the stated width by dropping high bits, so sums and products wrap. The
notation ``a >>> n`` is an arithmetic right shift and ``wrapN(v)`` keeps the
low N bits of v as a signed value.

3.1 Mesh coordinates
--------------------

For each axis with coordinate c and grid scale s (interface section 3):

* u = wrap32((c * s) >>> 24), unsigned, 16 fraction bits, in mesh cells.
* Grid A uses u, grid B uses u - 32768 (half a cell), both modulo 2^32.
* The cell index is g = u[20:16] (modulo 32) and the fraction is T = u[15:0].
* The footprint points are g - 1 + j for j = 0 to 3, modulo 32.
* With tile origin o on that axis, the local index of point j is
  l_j = (g - 1 + j - o) mod 32, a 5-bit value. The point is inside the tile
  when l_j < 16. A point is in the tile when its local indices on all three
  axes are.

3.2 Spline weights
------------------

Weights and derivatives are 18-bit signed values with 16 fraction bits. With
T as above (0 to 65535) and S = 65536 - T:

.. table:: Weight polynomials

   =========  ================================================================
   Term       Integer computation
   =========  ================================================================
   t2         (T * T) >> 16
   t3         (t2 * T) >> 16
   s2         (S * S) >> 16
   s3         (s2 * S) >> 16
   w0         (s3 * 10923) >> 16
   w1         ((3 t3 - 6 t2 + 262144) * 10923) >> 16
   w2         ((-3 t3 + 3 t2 + 3 T + 65536) * 10923) >>> 16
   w3         (t3 * 10923) >> 16
   d0         -(s2 >> 1)
   d1         (3 t2 - 4 T) >>> 1
   d2         (-3 t2 + 2 T + 65536) >>> 1
   d3         t2 >> 1
   =========  ================================================================

Weight w_j and derivative d_j belong to footprint point j. Grid A needs weights
and derivatives. Grid B needs weights only, because gather uses grid A's
footprint, weights and derivatives on both potential grids: after the half-cell
phase factor, grid B's potential refers to grid A's points.

3.3 Spread
----------

For footprint point (i, j, k) of one grid, with that grid's weights wx, wy, wz
on the three axes and charge q:

* f_jk = (wy_j * wz_k) >>> 16, 18 bits
* r_jk = wrap32((q * f_jk) >>> 16)
* c_ijk = wrap32((r_jk * wx_i) >>> 16)
* grid[l] = wrap32(grid[l] + c_ijk) if the point is in the tile, where l is
  its local index; otherwise nothing is written.

3.4 K-space pass
----------------

For spectral point m (interface section 5.2), the global wavenumber on each axis
is k = (o + local) mod 32, and its signed value is k - 32 when k >= 16. With p
the sum of the three signed wavenumbers, C = cos_table(p) and S = sin_table(p)
are 18-bit values with 16 fraction bits, where cos_table(p) = round(65536
cos(pi p / 32)) and sin_table(p) = round(65536 sin(pi p / 32)). The quarter
wave is listed below; the rest follows from symmetry.

.. table:: Quarter-wave phase table, round(65536 cos(pi p / 32))

   ===  =====  ===  =====  ===  =====  ===  =====  ===  =====
   p    value  p    value  p    value  p    value  p    value
   ===  =====  ===  =====  ===  =====  ===  =====  ===  =====
   0    65536  4    60547  8    46341  12   25080  16   0
   1    65220  5    57798  9    41576  13   19024
   2    64277  6    54491  10   36410  14   12785
   3    62714  7    50660  11   30893  15   6424
   ===  =====  ===  =====  ===  =====  ===  =====  ===  =====

With G the influence value of point m and (Ar, Ai), (Br, Bi) the received
spectra:

* Ar' = wrap32((Ar * G) >>> 24), Ai' = wrap32((Ai * G) >>> 24)
* Pr = wrap32((Br * C + Bi * S) >>> 16), Pi = wrap32((Bi * C - Br * S) >>> 16)
* Br' = wrap32((Pr * G) >>> 24), Bi' = wrap32((Pi * G) >>> 24)

The sums inside Pr and Pi are formed at full width before the shift. The phase
factor is exp(-i pi p / 32), which refers grid B's spectrum to grid A's points
with the FFT engine's sign convention (PME Force Unit: Interface
Specification, section 5.2).

3.5 Gather
----------

Gather uses grid A's footprint, weights w and derivatives d for both grids.
Each lane sums the potentials of its part of a row (j, k), weighted per
point, and multiplies the two row sums by the row factors. Which points of a
row fall to one lane depends on the lane count (section 4.2), as listed below.

.. table:: Row sums by lane count

   ======  ============================================  ========================
   Lanes   Points i of row (j, k) in one lane's sums     Row products per row
                                                         and accumulator
   ======  ============================================  ========================
   1, 2    all four                                      1
   4       the two whose local x[1] equals L[0]          2
   ======  ============================================  ========================

For each lane L and each row (j, k) of its points, over the in-tile points i
of the lane's part of the row, with phi the potential read from that lane's
grid:

* S0 = wrap32(sum over i of ((phi * wx_i) >>> 16)) and
  S1 = wrap32(sum over i of ((phi * dx_i) >>> 16)), each product shifted
  before the sum
* fe = (wy_j * wz_k) >>> 16, fy = (dy_j * wz_k) >>> 16, fz = (wy_j * dz_k) >>> 16,
  each kept to 18 bits
* E += (S0 * fe) >>> 16, Gx += (S1 * fe) >>> 16, Gy += (S0 * fy) >>> 16,
  Gz += (S0 * fz) >>> 16, each accumulator wrapping at 32 bits.

A row with no in-tile point adds nothing. The row sums, the accumulators and
the lane reduction of section 3.6 wrap at 32 bits, so each may be formed in
any order or kept in carry-save form. The split of a row between lanes is
part of the result, because each row product is shifted on its own. At four
lanes a row gives two shifted products per accumulator where one or two
lanes give one, so each in-tile row can lower an accumulator by one LSB
(16 LSB per grid at most, before wrapping). One and two lanes give the same
forces, and four lanes give forces of their own, which the reference model
forms when it is given the lane count.

3.6 Force
---------

The force unit adds the four accumulators of every lane of both grids (wrap32),
averages them with ``>>> 1`` and scales them:

* qs = wrap32((q * s) >>> 24)
* energy = wrap32((q * E_avg) >>> 16)
* Fx = wrap32(-((qs * Gx_avg) >>> 16)), and alike for Fy and Fz.

4 Grid memory
=============

4.1 Bank map
------------

Each grid has 8 banks of 256 words of 64 bits. Local point (x, y, z) is held in
bank {z[1], x[1:0]}, word {x[3:2], y[3:0], z[2], z[0]}, bits [32h+31:32h] with
h = z[3]. Four consecutive local indices on an axis take each value of their low
two bits once, so a footprint holds two z values of each z[1] and never both
halves of one word.

4.2 Lane schedule
-----------------

With two lanes per grid, lane L of a grid takes the footprint's two z values
whose local z[1] equals L. It visits them in footprint order, and within each,
the four y values in footprint order, so one row (one y and z) takes four
cycles. In cycle c of a row it visits the footprint x whose local x[1:0] equals
c. A lane therefore reads bank {L, c} in cycle c of each row, and every bank
once in four cycles. Off-tile points take their cycle like any other, with the
write suppressed and, in gather, no contribution.

With four lanes per grid, lane L takes the points with local z[1] = L[1] and
local x[1] = L[0], in rows of two cycles, visiting x[0] = c in cycle c. Its row
is half a footprint row, and gather sums it apart from the other half
(section 3.5). With one lane per grid, the lane takes all four z values in
footprint order, in rows of four cycles.

4.3 Read-modify-write and forwarding
------------------------------------

A spread write of a point lands exactly five cycles after its read. The edges
are: read edge of the macro, read register beside the macro, lane register, sum
register, write register beside the macro, write edge. Reads and writes of one
cycle fall on different banks, because the write visits bank c - 5 mod 4 when
the read visits bank c. The write register holds the whole word: the updated
half and the other half as read.

The only access that can still be in flight to the same word is the one four
cycles earlier on the same bank, and this happens only between the last row of
one particle and the first row of the next. The bank unit compares the two word
addresses one cycle after the later read is issued. The match is qualified
with the earlier access's write enable, so a masked (off-tile) access never
forwards. In the sum stage a two-input mux selects either the read data or the
saved word of the earlier access, and the 32-bit add follows in the same cycle.
With four lanes a bank recurs every two cycles and two earlier accesses can be
in flight, at distances two and four. Only one of them can hold the same word,
so the matching saved word is selected a cycle ahead into one register and the
mux keeps two inputs.

4.4 Streams
-----------

The clear writes zero to all 256 words of all 16 banks in 256 cycles. The send
reads four banks of one grid per beat (interface section 5.2). The receive
writes four banks per beat with no read.

5 Units
=======

5.1 Organization
----------------

The units and their modules are listed below.

.. table:: Units

   ============  ======================  ==================================================================
   Unit          Module                  Function
   ============  ======================  ==================================================================
   Input         ``net_rx``              input FIFO, force FIFO, network reset handshake, particle buffers
   Sequencer     ``pme_ctrl``            phases, configuration registers, admission, force slot count
   Spline        ``spline``              mesh coordinates, weights and derivatives for both grids
   Grid array    ``grid_array``          the lanes and both bank units
   Lanes         ``lane`` x 2L           spread products, gather multiply-accumulate
   Bank units    ``grid_bank`` x 2       address mapping, read-modify-write, forwarding, clear, streams
   K-space       ``kspace``              influence table, phase factor and influence multiply
   FFT link      ``fft_link``            credit counters, receive buffer, transfer sequencing
   Force         ``force_sum``           lane reduction, grid average, charge and scale multiply
   Products      ``pipe_multiplier``,    two-stage product, Booth recoding and carry-save tree,
                 ``booth_product``,      final add
                 ``product_finish``
   Wrappers      ``grid_ram``,           SRAM, clock gate and synchronizer wrappers
                 ``wide_ram``,
                 ``clock_gate``,
                 ``sync_cell``
   ============  ======================  ==================================================================

The top ``pme`` holds the port registers, the reset registers of both
domains and the units. Inside the block the core reset is ``core_reset``
(active high, from the second register after ``rst_n``) and the network reset
is ``net_reset``. ``test_enable`` is ``scan_en`` and goes only to clock gates.

5.2 Size
--------

The block's first size was 108,000 standard cells at two lanes per grid,
taken from the first synthesis (run 001, 107,902 cells), about twice the
estimate of 50,000 made by unit before synthesis. Keeping every register by
name adds about 5%. Release 1.3 with ECO 1 holds 106,946 cells, 16,311 of
them flops, and 12,008 um2 of standard cells at synthesis. The products hold
about half of the cells: the ten products built as ``pipe_multiplier`` in the
k-space, spline and force units took 36,058 cells, and the four products of
each lane about 6,600 of its 10,880 by the trial's figures (run 022).

Release 2.0 rebuilds every product in the form of section 12. Its netlist
holds 102,179 cells, 15,695 of them flops, and 11,845 um2 at synthesis. The
ten ``pipe_multiplier`` products take 32,786 cells. Synthesized with every
product kept as a module of its own, which costs 4,670 cells across the
boundaries, the product logic without its registers is 62,577 of 106,849
cells and 5,584 um2. The release's targets are 92,000 cells at synthesis and
13,800 um2 of standard cells in the final layout, spare cells included, as
the sign-off command counts them. Neither is met, as section 12.3 and run 022
show.

5.3 Unit interfaces
-------------------

Every unit has ``clk``, ``core_reset`` and ``test_enable`` inputs. Single-bit
strobes are high for one cycle. Buses are packed arrays indexed as written.

``spline`` takes one particle at a time and presents a job to the grid array.

.. table:: spline

   ====================  ===  ========================  ===================================================
   Port                  Dir  Width                     Function
   ====================  ===  ========================  ===================================================
   particle_valid        in   1                         a particle record is offered
   particle_ready        out  1                         record taken this cycle
   particle_data         in   128                       {q, z, y, x}
   gather                in   1                         the current phase is gather
   origin                in   [2:0][4:0]                tile origin, [0] is x
   scale                 in   32                        grid scale
   job_valid             out  1                         a job is held
   job_take              in   1                         the grid array takes the job this cycle
   job_gather            out  1                         the job is a gather
   job_charge            out  32                        q
   job_base              out  [1:0][2:0][4:0]           [grid][axis] local index of footprint point 0
   job_weight            out  [1:0][2:0][3:0][17:0]     [grid][axis][point] weights
   job_deriv             out  [2:0][3:0][17:0]          [axis][point] derivatives, grid A
   idle                  out  1                         no particle inside the unit
   ====================  ===  ========================  ===================================================

In a gather job the grid B entries of ``job_base`` and ``job_weight`` are copies
of grid A's. The spline unit must present a new job at least once every
64/LANES_PER_GRID cycles when particles are offered without a gap.

``grid_array`` runs jobs, the clear and the two real-space streams.

.. table:: grid_array

   ====================  ===  ========================  ===================================================
   Port                  Dir  Width                     Function
   ====================  ===  ========================  ===================================================
   job_*                 in                             as driven by spline
   job_valid, job_take   in,  1, 1                      a job is taken when valid and start_allowed are
                         out                            high and the lanes can start it
   start_allowed         in   1                         the sequencer permits a particle start
   busy                  out  1                         a job runs or a spread write is still in flight
   acc_valid             out  1                         gather results of one particle are valid
   acc_charge            out  32                        that particle's charge
   acc_energy            out  [NL-1:0][31:0]            per lane, NL = 2 LANES_PER_GRID, lanes of grid A
   acc_gx, acc_gy,       out  [NL-1:0][31:0]            first
   acc_gz
   clear_start           in   1                         start the 256-cycle clear
   clear_busy            out  1                         clear running
   tx_read               in   1                         read real-space beat tx_beat
   tx_beat               in   10                        beat index
   tx_valid              out  1                         beat data valid, a fixed number of cycles later
   tx_data               out  256                       the beat
   rx_write              in   1                         write real-space beat rx_beat
   rx_beat               in   10                        beat index
   rx_data               in   256                       the beat
   ====================  ===  ========================  ===================================================

``kspace`` scales one spectral beat per cycle, with a fixed latency and no stall.

.. table:: kspace

   ====================  ===  ========================  ===================================================
   Port                  Dir  Width                     Function
   ====================  ===  ========================  ===================================================
   origin                in   [2:0][4:0]                tile origin
   table_write           in   1                         write an influence pair
   table_pair            in   11                        pair index
   table_data            in   64                        {value 2P+1, value 2P}
   pass_start            in   1                         next beat is spectral point 0
   in_valid              in   1                         spectral beat in
   in_data               in   128                       {Bi, Br, Ai, Ar}
   out_valid             out  1                         scaled beat out
   out_data              out  128                       {Bi', Br', Ai', Ar'}
   ====================  ===  ========================  ===================================================

``force_sum`` turns the accumulators of one particle into a force record within
16 cycles.

.. table:: force_sum

   ====================  ===  ========================  ===================================================
   Port                  Dir  Width                     Function
   ====================  ===  ========================  ===================================================
   acc_*                 in                             from grid_array
   scale                 in   32                        grid scale
   discard               in   1                         drop results instead of writing them
   force_valid           out  1                         write one record into the force FIFO
   force_data            out  128                       the record
   idle                  out  1                         no particle inside the unit
   ====================  ===  ========================  ===================================================

``fft_link`` owns the FFT ports and their registers.

.. table:: fft_link

   ====================  ===  ========================  ===================================================
   Port                  Dir  Width                     Function
   ====================  ===  ========================  ===================================================
   fft_*                 in,                            the FFT link ports of the block
                         out
   transform_start       in   1                         run send, k-space pass and receive
   transform_busy        out  1                         high until the last potential beat is written
   tx_read, tx_beat      out  1, 10                     to grid_array
   tx_valid, tx_data     in   1, 256                    from grid_array
   rx_write, rx_beat,    out  1, 10, 256                to grid_array
   rx_data
   ks_pass_start,        out  1, 1, 128                 to kspace
   ks_in_valid,
   ks_in_data
   ks_out_valid,         in   1, 128                    from kspace
   ks_out_data
   ====================  ===  ========================  ===================================================

``net_rx`` owns the network ports, both asynchronous FIFOs and the particle
buffers. Its ports on the core side are listed below.

.. table:: net_rx, core side

   ====================  ====  ========================  ===================================================
   Port                  Dir   Width                     Function
   ====================  ====  ========================  ===================================================
   head_valid            out   1                         a record is at the head of the input FIFO
   head_config           out   1                         it is a configuration packet
   head_data             out   128                       the record
   head_pop              in    1                         remove the head record
   head_to_buffer        in    1                         with head_pop: move the particle into the buffers
   buffer_full           out   1                         the particle buffers cannot take a record
   buffer_empty          out   1                         the particle buffers are empty
   buffer_flush          in    1                         empty the particle buffers
   particle_valid,       out,                            to spline
   particle_ready,       in, 
   particle_data         out 
   force_valid,          in    1, 128                    from force_sum
   force_data
   force_free            out   4                         free places in the force FIFO, as seen by the core
   flush_request         out   1                         a network reset asks the core to end its phase
   flush_ready           in    1                         the core has ended it
   ====================  ====  ========================  ===================================================

The force FIFO and the input FIFO are 8 entries deep. The force slot count in
the sequencer subtracts the gather particles that are in the lanes or the force
unit from ``force_free``.

6 Resets and clock gates
========================

``rst_n`` and ``net_rst_n`` are each registered at the pin and once more before
they fan out. Registers that a reset clears sit behind clock gates whose enable
is forced high by that reset, so they are clocked during reset. Registers that
no reset clears (data pipelines, FIFO storage) have gates enabled by their data
valid alone. The core-side pointers of both FIFOs and the handshake logic belong
to the network reset: they are cleared through the handshake and never gated by
``core_reset``.

The handshake runs in four phases: the network side raises a request, the core
ends its phase, clears its own pointers and raises an acknowledge, the network
side clears its pointers and drops the request, and the core drops the
acknowledge. Each pointer is changed only before the signal that tells the other
side to sample it, so every synchronized pointer is settled when it is read.
The core side reads and writes the FIFOs only while it sees neither the request
nor its own acknowledge.

The request is raised from the ``net_rst_n`` pin at the first edge at which it
is low, one cycle before ``net_reset`` rises, and is held until ``net_reset``
has fallen and the acknowledge is seen high. It rises only while the
acknowledge is seen low, so a reset in the release phase holds it low until
then, and a register of its own (``link_rearm``) raises it once the
acknowledge has fallen. An acknowledge seen high after the request has risen
therefore answers that request. The core side neither clears its pointers nor
acknowledges while the ``rst_n`` pin is low, which makes the acknowledge known
at power-up. No step compares a count of net_clk cycles with one of clk
cycles (PME Force Unit: Interface Specification, sections 6.2 and 6.3).

The interval between two ``acc_valid`` strobes is at least 11 cycles, because
the force unit shares one 32x32 multiplier. The k-space unit's latency is five
cycles, and ``tx_valid`` follows ``tx_read`` by three cycles. The accumulators
of ``grid_array`` are valid only in the cycle of ``acc_valid``.

7 Floorplan
===========

7.1 Outline
-----------

The die is a 3:2 rectangle with its long edges north and south, 301.32 um
by 200.88 um. The chip has reserved this outline for the block, so the
floorplan sets it as fixed figures, and the floorplan check compares the die
with them. Until release 1.3 the outline was sized from the first synthesis
(run 001): 12,127 um2 of standard cells and 19,663 um2 of macros filled 52%
of it. The height is a multiple of 2.16 um, a common multiple of the
0.27 um row and the 0.048 um M4 track, so macros flush with both long edges
keep their pins on tracks. The core is the whole die, but the rows stop one
row short of the north and south edges. A row on either edge would centre
its outer rail on the die edge, and half of that rail and the grid's vias
onto it would lie outside the die. The figures are listed below.

.. table:: Outline

   =============================  ============  ============
   Figure                         Release 1.3   Release 2.0
   =============================  ============  ============
   Die width                      301.32 um     301.32 um
   Die height                     200.88 um     200.88 um
   Die area                       60,529 um2    60,529 um2
   Utilization, first floorplan   52.52%        UTIL_FP
   Utilization after placement    56.0%         UTIL_PL
   =============================  ============  ============

7.2 Macros
----------

Every macro is flush with a die edge, with its pins facing the core. Pairs
stand back to back with their pin edges facing across a shared channel of
10.8 um, which opens toward the core. Keep-outs are 5.4 um beside a macro
(half a channel, so no row is left inside a channel) and 1.08 um above and
below it. The stacked banks on the side edges stand 2.16 um apart, because
their supply rails on M4 run along their top and bottom edges. Only the
orientations R0 (pins on the west edge) and MY (pins on
the east edge) are used, because the other two would move the M4 pins off
their tracks. The macros are placed as listed below. Grid B mirrors grid A
about the vertical centre line.

.. table:: Macro placement

   ===============================  ===================================  ================
   Macros                           Place                                Lower left (um)
   ===============================  ===================================  ================
   grid A banks 0, 1                south-west corner, a pair            (0, 0), (27.52, 0)
   grid A banks 2, 3                west edge, stacked, 2.16 um apart    (0, 57.36), (0, 101.52)
   grid A banks 4 to 7              north-west corner, two pairs         y = 158.88
   grid B banks 0 to 7              mirrored on the east side
   influence tables 0, 1            south, west of the FFT pins          (44.24, 0), (71.76, 0)
   influence tables 2, 3            south, east of the FFT pins          (212.84, 0), (240.36, 0)
   particle buffers                 north centre, a pair                 x = 128.52
   ===============================  ===================================  ================

Each lane sits in the quadrant of its four banks, the k-space unit and the
FFT link between the influence pairs, and the spline unit, the sequencer and
the force unit in the centre. Placement is timing driven and not fenced.
The traffic between both halves and the south centre crosses the band
between the tops of the influence tables and the bottom of the particle
buffers, which overflowed first in global routing. During global placement a
blockage over that band, from the west edge of influence table 0 to the east
edge of table 3, leaves placement 35% of its area, so the band ends about a
quarter full.

The via stacks from the M2 rails up to each M5 strap pair, and from the M5
straps up to M8, take horizontal tracks on M4 and M6 in the gcell columns
under the pair, so each column crosses fewer horizontal wires than the core
beside it. During global placement a blockage 0.27 um wider than the pair on
either side leaves placement 40% of each column, and global routing weights
no net by its slack, so that every net may detour round a crowded column.
The changes tried are recorded with run 017.

7.3 Pins
--------

The FFT link ports, ``clk``, ``rst_n`` and the scan ports are on the south
edge between 90.64 and 210.68 um, with ``clk`` and ``rst_n`` in the middle and
the scan ports either side of them. The receive ports ``fft_rx_*`` lie west
of the scan inputs, next to the FFT link's logic, and the transmit ports
``fft_tx_*`` east of the scan outputs, so that the receive stream from the
pins to that logic crosses neither the clock and scan pins nor the strap
columns east of them. On the north edge, ``net_in_*`` with
``net_clk`` and ``net_rst_n`` lie between 90.64 and 126.36 um, west of the
particle buffers, and ``net_out_*`` between 174.92 and 210.68 um, east of
them. Pins are on M5 and M7.

The data pins ``fft_rx_data``, ``fft_rx_last``, ``net_in_data`` and
``net_in_config`` can toggle while their valid is low. The register that
takes each of them is therefore moved to 6 um inside the die beside its pin
after global placement, clear of the gcells where the packed pins drop to the
lower layers, so only its output wire, which changes with valid
data, crosses the core.

8 Clocks and scan
=================

The core tree is built from ``clk`` with BUFx4, BUFx8 and BUFx12f buffers,
its wires estimated on M5. Every macro is clocked 50 ps ahead of the
registers that it talks to, at SS. This eases the macros' 50 ps hold and
gives the read path the same margin. The lead is built by the flow rather
than left to the tree builder, in four steps:

1. The macros' clock pins are taken off the clock before any tree is built,
   so that the register tree is built from the registers and clock gates
   alone. Asked to build the lead as skew, the tree builder had chosen
   between a shallow tree and one of twice the buffers from one placement to
   the next (Run 017: Global routing without overflow, sign-off, section 5).
2. A unit gate that clocks macros clocks its registers through three BUFx4
   delay buffers beside it (two before release 2.0's macro gates). The tree builder balances the registers behind
   them with the rest, so it feeds the gate that much earlier.
3. Once the register tree stands, the macros on one source form a group: the
   eight grid bank macros of each grid below its grid gate, the four influence
   table macros below the k-space gate, and the two particle buffer macros,
   which are not gated. A group below a gate hangs on the gate's output,
   ahead of the delay buffers. The ungated group takes the latest net of the
   register tree within 150 um of it whose arrival leaves 175 ps, and 0.6 ps
   for each um to the group, for the group's own tree (150 ps before release
   2.0). Each group gets a root buffer there, a BUFx12f beside each macro's
   clock pin, and a tree of its own between them, built with a skew limit of
   5 ps. Since release 2.0 each macro has a clock gate of its own (section
   8.1), which the flow gives an ICGx4 cell and places 2 um further into the
   core than the pin buffer, between the group's tree and the buffer. The
   tree ends at the gates' clock pins. The clock pins of
   the macros in the north row face the die edge at the top of a channel
   that holds no rows, so their buffers stand at the nearest free place in
   the core, 22 to 43 um from the pin in the layout of run 018.
4. Each group is then brought to its target, the mean arrival of the
   registers that its macros talk to less 50 ps: BUFx4 delay buffers ahead
   of the root while it is more than 40 ps early, then a last delay buffer
   (none, or one of six buffer sizes) and the root's size, chosen together
   as the pair that brings the group's mean nearest to the target on the
   flow's estimated wires. The clock stage writes what it chose for each
   group, and each macro's lead, to its report ``cts.macros``.
5. Routed and extracted, the macros came 0 to 21 ps earlier than the clock
   stage had estimated, the north row most (leads of 50.3 to 70.6 ps at SS in
   run 018). The routed stage therefore sets the leads again on the
   extracted wires, before its timing repair and once more after the first
   incremental route: for each group, every root cell of the clock stage's
   list is tried, and with each, every macro's pin buffer takes the buffer
   size (nine, from BUFx4f to BUFx24) that brings its lead nearest 50 ps
   without passing 60 ps of slew at the clock pin at SS. The root cell whose
   worst lead error is smallest stands. Only cells change, so only their
   nets are routed again. The stage writes the leads of each round to its
   reports ``eco_leads1.leads`` and ``eco_leads2.leads``. The slew bound sets
   the latest that a north-row macro can be clocked, which leaves the lead
   of the three grid B north-row macros at 54 to 57 ps.

At FF the lead shrinks, and hold into the macros is checked there at every
stage. ``net_clk`` has a small tree of its own near the north edge.

Each large unit takes ``clk`` through a unit gate, and the register gates of
the unit hang below it. A unit gate is open during ``core_reset`` and while
its unit has work offered or in flight, so an idle block clocks only the
sequencer, the core side of ``net_rx``, the reset registers, the FFT pin
registers, the influence table write registers and the particle buffer macros.
The grid bank and influence table macros are clocked through their unit's
gates, and every macro through a gate of its own (section 8.1). Every enable is an OR of register outputs and of strobes decoded from
registers, because a unit gate is clocked well ahead of the registers
below it. Each unit asserts at every ``clk`` edge that no input strobe or
result arrives while its gate is closed.

Each unit gate is placed by the flow at the mean position of the sinks below
it, fixed there before the tree is built, and given an ICGx4 cell, since it
drives its unit's whole subtree. The tree builder then feeds it from the
ungated part of the tree and builds its subtree below it. The unit gates and
their places are listed below.

.. table:: Unit clock gates

   ==============================  ============  ===================================  ==============================================
   Gate                            Place (um)    Clocks                               Open while
   ==============================  ============  ===================================  ==============================================
   ``u_spline/u_unit_gate``        226.3, 139.5  the spline unit                      ``particle_valid``, or a particle in the unit
   ``u_grid_array/u_unit_gate``    223.9, 125.4  job, clear and stream registers      ``job_valid``, a job running or in its
                                                                                      stages, ``acc_valid``, the clear, a stream
                                                                                      request or its read, or one cycle after a
                                                                                      stream write or the last clear write
   ``u_grid_array/g_grid[0].``     90.8, 112.5   lanes, bank unit and macros of       as ``u_grid_array/u_unit_gate``
   ``u_grid_gate``                               grid A
   ``u_grid_array/g_grid[1].``     221.0, 97.8   lanes, bank unit and macros of       as ``u_grid_array/u_unit_gate``
   ``u_grid_gate``                               grid B
   ``u_kspace/u_unit_gate``        137.2, 39.2   the k-space pipeline and the         ``pass_start``, ``in_valid``, a beat in the
                                                 influence macros                     pipeline, or a pending table write
   ``u_fft_link/u_unit_gate``      111.0, 84.4   credits, sequencing, receive         a transform, a beat or credit in the pin
                                                 buffer and output ports              registers, receive credits owed, or
                                                                                      ``fft_rx_credit`` or ``fft_tx_valid`` high
   ``u_force_sum/u_unit_gate``     99.9, 142.2   the force unit                       ``acc_valid``, or a step in flight
   ==============================  ============  ===================================  ==============================================

Every flip-flop is swapped for its scan twin (SDFH) after the floorplan. The
twin has only QN, so each flop of a chain inverts. After a first placement the
flops are stitched by location into eight chains on ``clk`` and one on
``net_clk``, of 1,809 and 1,339 flops in release 2.0 with the spare flops
(1,872 and 1,334 in release 1.3). Each chain runs up the west half
of its slab and down the east half, so it starts and ends near the south edge.
A synchronizer's first stage is always followed in its chain by its own second
stage, so no chain ends on a first stage. After the clock tree the chains are
reordered leaf by leaf of the tree, which cut the hold buffers at the tree
from 5,083 to about 540. The first and last flops of a chain are port
registers, whose skew is held to 5% of the period, so the two leaves of each
chain whose arrival lies nearest the register mean open and close it.
``scan_en`` drives a tree of 779 buffers in five levels, and every clock gate
takes it on its test enable.

8.1 Macro clock gates
---------------------

A macro's clock pin takes most of its power: the macro's Liberty view gives
1.345 pJ for each edge of its clock and 0.013 pJ for an edge at a signal pin.
Up to release 2.0's first layout the grid bank macros were clocked whenever
their grid's gate was open and the particle buffer macros at every edge, so
on the workload the 22 macros' views took 52.7 mW of the block's 135.08 mW,
48.7 mW of it internal power at their pins (run 023), while the bank macros
were enabled in about 18% of the cycles and the particle buffer macros in
2.7%. Release 2.0 clocks each macro
through a clock gate of its own (``u_clock_gate`` in ``grid_ram`` and
``wide_ram``), enabled by the macro's own enable. A macro that is not enabled
does nothing at an edge: it keeps its contents, and the design does not use
its output until its next read, which the bench's macro model checks by
scrambling the output at every edge without an enable. With the gate the
output holds instead, so the bench no longer sees whether the design would
use a stale output of a macro that is not read. The enable is the macro's
``ce_in``: a register in the bank units, and a decode of registers in the
k-space unit and ``net_rx``. The gate takes ``scan_en`` on its test enable
like every other gate. The gate adds its delay to the macro's clock path,
so a unit gate that clocks macros has a third delay buffer and an ungated
group leaves 175 ps for its own tree; the lead is measured and set at the
macro's clock pin as before.

9 Power grid
============

The grid has M1 and M2 rails and the straps listed below, each pitch holding
one VDD and one VSS strap. The M5 straps also cross the macros' M4 supply
pins. The block is fed over its M9 straps, which are its supply pins and end
on the die edge.

.. table:: Supply straps

   =====  ==========  ==========
   Layer  Width (um)  Pitch (um)
   =====  ==========  ==========
   M5     0.12        5.4
   M6     0.288       5.4
   M8     1.6         10.8
   M9     1.6         21.6
   =====  ==========  ==========

Each M8 strap sits in a gap between M6 pairs, so the M5 to M8 via stacks
never land on an M6 strap of the other net. Via arrays use a cut pitch of
0.078 um up to M8 and 0.114 um between M8 and M9. A stack from M5 to M8 has
at most eight cuts on each of V5, V6 and V7, so its M6 and M7 pads are 0.6 um
tall and stay under the 0.64 um limit on M6 width. Its V7 cuts are the kit's
fixed VIA78, whose M7 reaches 11 nm past each cut at both ends. Signals are
routed on M2 to M7 and clocks on M4 to M7. Global routing leaves a quarter of
the tracks of M2 and M3, which reach the cells' pins, to detailed routing,
and 15% of the tracks of M4 to M7, and weights no net by its slack.

The static drop is limited to 2.5% per rail at the workload's power, with
2.5 mW for each active 256x64 macro and 4 mW for each 256x128 macro. The
block is the only level, so the whole budget is its own.

The SRAMs have no layout, so the merged GDS draws each one from its LEF pins.
The LEF's M4 supply rails end 24 nm from the macro's own signal pins, below
the 40 nm spacing of M4, so the GDS draws each rail 16 nm shorter at both
ends. The grid's M4 to M5 vias on those rails lie microns from the ends.

10 Cell list and threshold voltages
===================================

The approved list is derived at build time from the installed ASAP7 Liberty
files. It removes the AOI33, OAI33, AOI333 and OAI333 families, NAND4 and
NOR4, the MAJ, MAJI and FA cells, and every SLVT flip-flop, latch and clock
gate. Sequential cells are found by their Liberty groups (ff, latch,
statetable and clock_gating_integrated_cell), not by name. Synthesis,
placement, clock tree, repair and ECO load only the derived files, and the
sign-off corners SS, TT and FF are given the same files. SLVT is used only in
logic and buffers, at most 32% of standard-cell instances, with tap, fill and
decap cells not counted. Synthesis prices SLVT cells up for their leakage,
which keeps them near 18%, to leave room for repair at layout.

11 Timing budgets
=================

The paths that bind are listed below, at SS with 5% OCV and 28.1 ps of
uncertainty, against 909 ps.

.. table:: Timing budgets

   ==============================================  ==========================================
   Path                                            Budget
   ==============================================  ==========================================
   macro clock to read register beside the macro   218 ps access, 240 ps with the 10% derate,
                                                   plus wire and setup, about 300 ps
   read register to lane register, about 100 um    about 200 ps
   forwarding mux and 32-bit add                   about 350 ps (400 ps at synthesis)
   lane to write register beside the macro         about 200 ps
   FFT input port to first register                375 ps outside plus about 100 ps
   network input port to first register            650 ps outside plus about 100 ps,
                                                   against 1212 ps
   32x32 and 32x18 products                        two stages each
   ==============================================  ==========================================

The block is one level, so flat timing across a hierarchy does not apply.

12 Products
===========

12.1 Form
---------

Every product of the block is a radix-4 Booth-recoded multiplier in
``booth_product``, with its final add in ``product_finish``. A signed
multiplier of B bits gives ceil(B/2) digits from -2 to +2, each selecting 0,
A, 2A or their negation as a row of A+1 bits. A negative digit inverts its
row and adds one in the row's lowest column. The sign bit of every row is
inverted, which adds 2^(A+2j) to row j, and one constant row takes all of
these back, so that no row is sign extended. A subtracted term takes every
digit negated.

The rows, the negation bits and the constant form a matrix of columns, cut
below column ``RESULT_LSB + RESULT_WIDTH``, the first that is not kept, so
every product wraps there as the plain product does. The columns are reduced
by the Dadda plan with full adders (3:2 counters) and half adders, which
synthesis builds from the approved XOR, XNOR, AOI and OAI cells. The first
stage cuts the columns to the largest of the heights 2, 3, 4, 6, 9, 13, 19
and 28 that lies below the tallest column (20 in the two-term sum), and each
further stage to the next lower one. The
approved list has no full adder or majority cell. A two-term sum, such as
the k-space phase product a c - b s, puts both terms into one matrix and
has one final add. The columns below ``RESULT_LSB`` are added only for their
carry into the lowest kept column, so every kept bit equals the plain
product's.

12.2 Stage register
-------------------

Every product keeps its two stages, its clock gate for each stage and its
latency. Stage 1 registers the product in one of two forms, chosen for each
product by the trial of section 12.3.

* Carry-save: both reduced rows of the kept columns and the carry from the
  columns below, 2W+1 bits for W kept bits. Stage 2 adds them.
* Added: stage 1 adds the rows, and registers the W kept bits. Stage 2 holds
  them again.

The products and their forms are listed below, at two lanes per grid. At
four lanes a lane holds two row products and two row factors.

.. table:: Products and stage registers

   ==========  =========================  ======  ==========  ===========  ==========  ===============
   Unit        Product                    Count   Operands    Kept bits    Form        Stage 1 flops
   ==========  =========================  ======  ==========  ===========  ==========  ===============
   Lane        point and derivative       2 x 2L  32 x 18     [47:16]      added       32
   Lane        row product                1 x 2L  32 x 18     [47:16]      added       32
   Lane        row factor                 1 x 2L  18 x 18     [33:16]      added       18
   K-space     phase, two terms           2       2 x 32x18   [47:16]      carry-save  65
   K-space     influence scale            4       32 x 32     [55:24]      carry-save  65
   Spline      wide product               1       33 x 33     [44:16]      carry-save  59
   Spline      cube of t and of s         2       17 x 17,    [31:16],     carry-save  33, 35
                                                  18 x 18     [32:16]
   Force       charge and scale           1       32 x 33     [55:16]      carry-save  81
   ==========  =========================  ======  ==========  ===========  ==========  ===============

12.3 Trial
----------

Before the change, one lane 32x18 product (P1), one k-space two-term 32x18
sum (P2) and one 32x32 product (P3) were synthesized on the approved list at
SS against 937.5 ps, each between operand registers, in today's form
(``*`` on two operand slices) and in both new forms. Synthesis sizes each
build until it just meets the clock, so the figures compare at the same
stage timing. The operand registers are not counted. The results are listed
below (run 022).

.. table:: Product trial at SS

   =======  ==========  ======  ======  ===========  ================  ================
   Product  Form        Cells   Flops   Area (um2)   Stage 1 (ps)      Stage 2 (ps)
   =======  ==========  ======  ======  ===========  ================  ================
   P1       today       1,977   82      188.5        982.5             929.6
   P1       carry-save  1,936   97      190.6        977.6             925.3
   P1       added       1,949   64      187.8        981.6             92.7
   P2       today       4,369   206     410.3        1,008.2           961.6
   P2       carry-save  3,813   97      364.2        1,011.7           925.9
   P2       added       4,007   64      378.7        966.6             93.3
   P3       today       3,229   112     307.2        971.4             933.5
   P3       carry-save  3,297   97      314.6        996.6             935.5
   P3       added       3,419   64      323.8        967.1             93.2
   =======  ==========  ======  ======  ===========  ================  ================

The trial's clock has no uncertainty. Synthesis judges each build by its own
estimate of the layout, which buffers the wide nets, and every build meets
937.5 ps by that estimate with 0 to 5 ps to spare. The stage times above are
the written netlist's arrivals with estimated wires, before the wide nets are
buffered, so they overstate the layout's, and the block's own timing is
judged on its layout. The added form is the smaller lane product, by 1.5% in
area, and the carry-save form the smaller two-term sum and 32x32 product, by
3.8% and 2.8% in area. The lane products therefore register the added form,
and every other product the carry-save form. Run 022 also repeats the trial
at 900 and 975 ps, where the order holds.

Today's products were far smaller than the 2,500 and 4,000 cells that the
first plan had estimated, and the new form saves little on them. The two-term
sum gains 11% in area, the lane product 0.4%, and the 32x32 product is 2.4%
larger in the new form. Section 5.2 gives the block's figures.

13 Spare cells
==============

Spare cells let a later functional change be made in metal only. They stand
in groups at the points of a lattice of 12 columns and 8 rows over the die,
a pitch of 25.11 um, wherever a group fits on two rows within 6 um of its
point, and one group stands beside each run of pin registers, in place of
the lattice point there. Every unit's region holds at least one group. A
unit's region is found from the placement: a group belongs to the unit with
most cells in its lattice cell, or in the cells around it. A group holds the
cells listed below, 27 cells and 2.2 um2, all of them regular Vt but the tie
cell, which the design uses in low Vt only.

.. table:: Spare group

   =====================  ======  ============================================
   Cell                   Count   Use
   =====================  ======  ============================================
   SDFHx1_ASAP7_75t_R     2       scan flop
   NAND2xp5_ASAP7_75t_R   6       two-input NAND
   NOR2xp33_ASAP7_75t_R   6       two-input NOR
   INVx1_ASAP7_75t_R      8       inverter
   AOI22xp5_ASAP7_75t_R   1       and-or-invert
   OAI22xp5_ASAP7_75t_R   1       or-and-invert
   XOR2xp5_ASAP7_75t_R    1       exclusive or
   BUFx2_ASAP7_75t_R      1       buffer
   TIELOx1_ASAP7_75t_L    1       ties the group's inputs low
   =====================  ======  ============================================

Every input of a gate and the data input of each spare flop are tied low
through the group's tie cell, 45 pins, and the gates' outputs are left open.
The cells are placed before global placement, fixed, and held from repair,
resizing and buffering. Their nets other than the tie net are not held, so
the clock tree, the scan enable tree and hold repair treat them like any
other. A spare flop may not be unclocked, because the placed design's setup
check reports an unclocked register pin. Each spare flop therefore takes the
gated clock of the nearest clock gate of its group's unit that clocks flops
alone, so it stops when the unit is idle and runs in shift. A gate that also
clocks gates or macros stands near the root of its unit's tree, and a spare
flop on it lengthened the whole register tree by about 60 ps. Its scan enable
comes from the nearest leaf of the ``scan_en`` tree.

The spare flops are stitched into the scan chains of their own clock, so a
flop on a ``net_clk`` gate goes to chain 8. A flop that is tested in shift can
be used by a later change without doubt about its function. Each chain takes
them in pairs, which keeps its polarity at the scan output, and always the
chain that is shortest so far, which keeps the chains balanced. Capture
loads a known zero. Every check that counts cells or flops lists the spare
cells on a line of their own. The final layout holds 58 groups, 1,566 cells,
116 of them flops, and 127.7 um2, 0.86% of the standard-cell area (run 023).
