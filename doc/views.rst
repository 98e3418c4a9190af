.. ----------------------------------------------------------------------------
.. views.rst : hand-off views of the final layout
.. ----------------------------------------------------------------------------

===================================
PME Force Unit: Hand-off Views
===================================

1 Views
=======

The block goes to the chip as a set of views of its final layout, all built
by ``make views`` into build/views. The LEF abstract and the three Liberty
models are also committed under views/, and the sign-off configuration lists
them under ``[[rebuilt]]``, so a layout that changes while its committed
views stay behind fails sign-off. The GDS, parasitics, netlists and
constraints are built, never committed. The views are listed below.

.. table:: Views in build/views

   ==========================  ===============  ===============================================
   File                        Committed        Content
   ==========================  ===============  ===============================================
   ``pme.gds``                 no               merged GDS of the layout flow
   ``pme.lef``                 views/pme.lef    abstract with size, pins and obstructions
   ``pme_SS.lib`` (TT, FF)     views/           timing model of the functional mode
   ``pme.v``                   no               final netlist without tap, fill and decap cells
   ``pme_phys.v``              no               final netlist with every cell and its supplies
   ``pme_SS.spef`` (TT, FF)    no               parasitics of the routed signal nets
   ``pme_func_SS.sdc`` and     no               stand-alone constraints of each mode and corner
   five more
   ==========================  ===============  ===============================================

After a new layout, ``make views`` builds the views again, and
``make update-views`` copies the new LEF and Liberty files into views/ for
the commit.

2 Build
=======

Every step runs in a session of its own, and every session loads a single
corner, because a session with several corners loaded gives the fast model
the slow clock-to-output. The parasitics are extracted the way sign-off
extracts them, with the kit's via resistances. The constraints are read in
the timer that sign-off uses, on the linked netlist, so that the port
budgets count from the same reference registers. A step is redone when the
hash of its inputs changes. The steps and their times on the layout of
release 2.0 (run 026), with four sessions side by side, are listed below.

.. table:: Steps of make views

   ==============  ========  ================================================  ============
   Step            Sessions  Reads                                             Time each
   ==============  ========  ================================================  ============
   abstract        1         final DEF                                         3 s
   parasitics      3         final DEF, the corner's Liberty files             87 to 93 s
   constraints     6         netlist, SPEF, constraints/func.sdc or shift.sdc  165 to 183 s
   model           3         final DEF, SPEF, functional stand-alone SDC       16 to 17 s
   ==============  ========  ================================================  ============

With four jobs (``make -j4 views``) the whole build took about 6 minutes.

3 LEF abstract
==============

The abstract is a block of 301.32 by 200.88 um with 802 signal pins, all on
M5 and M7 at the north and south edges. The supply pins ``VDD`` and ``VSS``
are the M9 straps, 14 of each, 1.6 um wide, 5.4 um apart as a pair and
21.6 um from one pair to the next, over the full height. The top's own M9
straps must land on them. M1 to M7 are obstructed over the whole die, with
the threshold-voltage layers. M8 is obstructed only on its 37 straps,
1.6 um wide at a 5.4 um pitch, so that the top may route in the 3.8 um gaps
between them. M9 carries no obstruction, because it holds nothing but the
supply pins.

4 Timing models
===============

The models are written from the stand-alone SDC of the functional mode at
each corner (section 5). That SDC sets no driving cell, so the driver of
the clock port is not counted into every arc. Each model holds the
following:

* setup and hold of every input against ``clk`` or ``net_clk``, in tables
  of the clock and data slews at the pins,
* clock-to-output of every output, in tables of the clock slew and the
  load, in two groups, of which the one with an ``sdf_cond`` holds the
  early delays and the other the late ones,
* the insertion delay of each clock tree (``min_clock_tree_path`` and
  ``max_clock_tree_path``), the minimum period and the pulse widths,
* the capacitance of every pin, wire inside the block included.

The delay arcs are written without the on-chip-variation derates, which the
top must apply to the instance as it does to its own cells (5% early and
late, as sign-off requires). The setup and hold values already contain
them. ``scan_en`` is held at 0 in the functional mode, so it has no arc,
and the models do not time scan shift.

5 Stand-alone constraints
=========================

One SDC is written for each mode and corner from constraints/func.sdc and
shift.sdc after the clock tree, as sign-off reads them. Every port delay
that sign-off counts from a reference register becomes a plain number: the
register's clock arrival is added to an input delay and taken from an
output delay. The late arrival is used for the maximum input delay and the
minimum output delay, and the early arrival for the other two, as the timer
does. The files source nothing, set no driving cell, because the top's own
cells drive the pins, and keep the clocks, uncertainty, propagated clocks,
loads, derates, case analysis and crossing exceptions. The reference
registers and their arrivals on the layout of release 2.0 (run 026) are
listed below. They are the same in both modes.

.. table:: Reference registers and clock arrivals

   ======  =========  ==============================================================  ========  ========
   Corner  Clock      Reference register                                              Early     Late
   ======  =========  ==============================================================  ========  ========
   SS      clk        ``u_fft_link/g_rx_entry[3].entry_data[58]$_DFF_P_``             459.4 ps  539.1 ps
   SS      net_clk    ``u_net_rx/u_input_fifo.g_entry[1].word[19]$_DFF_P_``           185.8 ps  222.6 ps
   TT      clk        ``u_grid_array/g_grid[1].g_lane[0].u_lane/g_product[0]``        331.2 ps  383.5 ps
                      ``.parts[9]$_DFF_P_``
   TT      net_clk    ``u_net_rx/u_input_fifo.g_entry[1].word[85]$_DFF_P_``           131.5 ps  156.7 ps
   FF      clk        ``u_grid_array/g_grid[0].u_bank/g_bank[1]``                     256.1 ps  297.4 ps
                      ``.write_data[32]$_SDFF_PP0_``
   FF      net_clk    ``u_net_rx/u_input_fifo.g_entry[6].word[112]$_DFF_P_``          101.5 ps  119.7 ps
   ======  =========  ==============================================================  ========  ========

Input slacks with these files equal the signed-off ones at every corner
once the BUFx4 drivers are added back. Outputs lose the credit for the clock
path that the launching register shares with the reference register, so
their setup and hold slacks read lower than at sign-off, by 38 to 69 ps at
SS, 25 to 44 ps at TT and 19 to 37 ps at FF. The files are therefore safe
for budgets at the top, and pessimistic at the outputs by up to the
reference register's spread from early to late.

6 View check
============

``make check-views`` times each corner twice in sign-off's timer with the
same stand-alone functional SDC. The first run reads the final netlist with
its SPEF and propagated clocks, the second a netlist of one instance of the
committed model, with the committed LEF. For every port that is not a
clock, the check compares the setup and hold slacks of inputs and the late
and early slacks of outputs, each edge apart. It fails on a difference of
more than 5 ps, on a path that only one side has, and on a file that is
missing or cannot be read. It also fails unless the LEF's signal pins and
the pins of each Liberty file equal the ports of the RTL top in name, width
and direction, the LEF has ``VDD`` and ``VSS`` on M9 alone, and the SDC
files hold no source command, reference pin or driving cell. The worst
differences on the layout of release 2.0 (run 026) are listed below, as the
model's slack less the flat one.

.. table:: Worst difference between model and flat timing, run 026

   ======  =========  =========  =======================  =======================
   Corner  Setup      Hold       Clock-to-output, late    Clock-to-output, early
   ======  =========  =========  =======================  =======================
   SS      -0.20 ps   -0.17 ps   -1.34 ps                 -0.95 ps
   TT      +0.16 ps   -0.18 ps   -0.89 ps                 -0.46 ps
   FF      +0.14 ps   -0.14 ps   -0.86 ps                 -0.27 ps
   ======  =========  =========  =======================  =======================

Each corner compares 401 inputs and 398 outputs. ``scan_en`` is untimed on
both sides. The models are timed with each input of a gate switching on its
own, as sign-off's timer times them (PME Force Unit: Tools, section 6).

``make check-views-cases`` spoils copies of the committed views, and the
check must refuse each of them with the message that the case expects. The
cases are a model whose clock-to-output arc of ``fft_tx_data[0]`` is 10 ps
late, refused at -11.5 ps with the top's 5% derate (run 026), and a LEF
without the pin ``net_in_valid``.

7 Cell list
===========

The approved cell list (PME Force Unit: Design Plan, section 10) withdraws
69 cells at each corner. These are AOI333xp33, AOI33xp33, OAI333xp33,
OAI33xp33, NAND4xp25, NAND4xp75, NOR4xp25, NOR4xp75, MAJx2, MAJx3, MAJIxp5
and FAx1 in each of the L, R and SL flavours (36 cells), and all 33 SLVT
sequential cells, which are the flip-flops, scan flip-flops, latches and
clock gates. The shares of each threshold voltage in the final netlist are
listed below, out of the 117,800 standard cells of run 026, with tap, fill
and decap cells not counted.

.. table:: Threshold voltages of the final netlist

   ==========  ==========  ======
   Flavour     Instances   Share
   ==========  ==========  ======
   LVT         35,160      29.8%
   RVT         70,744      60.1%
   SLVT        11,896      10.1%
   ==========  ==========  ======

The SLVT share is well under the limit of 32%.
