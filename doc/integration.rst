Limber-SKE integration notes
============================

Limber-SKE is handed over as one flat hardened block, ``skew_engine``, on
ASAP7. The chip carries one instance, clocked at 1000 MHz or 937.5 MHz on
``core_clk`` and 125 MHz on ``ring_clk``, with scan shift at 100 MHz on both.
Its supply pins are on M9 and its signal pins on M4 to M6.

The block comes in two layouts of one design. The released layout has the
requirements' outline (die 199.26 x 99.63 um). It is release 1.9's signed-off
database, kept byte for byte and checked by its checksum, so that a metal-only
fix applies to it. The compact layout, added in release 1.6, puts the same
netlist in a die of 184.14 x 92.07 um for a smaller slot with the same
neighbours. It keeps the module name, the ports and each pin's edge, layer and
order.

Release 1.9 mends the fill FIFO's clear after a core reset of one cycle and
lays both layouts out again, so every view changes. Figures below are those of
run r30 unless another run is named. Pin positions of the released layout are
those of run r13, as in releases 1.5 to 1.7: the 120 requote pins, which
release 1.8 had moved up the east edge by at most 0.29 um, are back where
those releases had them, since the ring fence above them starts one row lower
again. On the compact layout the same 120 pins moved down the east edge by at
most 0.29 um from where releases 1.6 to 1.8 had them, since its ring fence
also starts one row lower. Every other pin of the compact layout is where
release 1.6 had it, and every pin keeps its edge, layer and order.

Layouts and speed grades
------------------------

Each layout serves both grades. Each grade of each layout has its own sign-off
configuration with its own locked limits, and its period is set there once
(``CORE_CLOCK_PERIOD``, which both modes' constraints read). The flow builds
both layouts at 1000 MHz, and ``LAYOUT=compact`` on make's command line picks
the compact one (build folder ``build/skew_engine_compact``).

===========================  ==========================================  ======================
Layout and grade             Configuration                               Release runs
===========================  ==========================================  ======================
released, 1000 MHz           ``signoff/skew_engine_1000.toml``           r30, SIGNOFF PASS
released, 937.5 MHz          ``signoff/skew_engine.toml``                r30, SIGNOFF PASS
compact, 1000 MHz            ``signoff/skew_engine_compact_1000.toml``   r30, SIGNOFF PASS
compact, 937.5 MHz           ``signoff/skew_engine_compact.toml``        r30, SIGNOFF PASS
===========================  ==========================================  ======================

The slack, power and IR drop of each configuration are given in the sign-off
notes (sign-off notes, section Results). We choose between them as follows:

- The grade follows the chip's core clock, 1000 MHz or 937.5 MHz (the grade
  of releases 1.0 to 1.2). Both grades of a layout share one database and one
  set of views, with constraints for each grade, and the port budgets in ps
  are the same at both.
- The released layout is the one for the requirements' slot (twice as wide as
  tall, 54% starting utilization). Only it meets the requirements' outline, and
  a top built around the views of releases 1.1 to 1.7 keeps its floorplan with
  it and meets every pin where it was. A top built around release 1.8's views
  meets the requote pins up to 0.29 um from where they were.
- The compact layout is for a slot of the same shape and neighbours that is
  14.6% smaller. Its outline (64% starting utilization) is our own figure,
  beside the requirements, and every other target of the requirements binds it
  (specification, section Compact layout). Its clocks arrive at other times
  than the released layout's, and its market-data pins cover only the lower part of the
  west and east edges, so a top moved from one layout to the other balances its
  tree and routes the bus again.

Views
-----

``make views`` writes the hand-off views from the final stage ``13_vt`` into
``build/skew_engine/views/``, and builds the layout first if it is missing.
``make final`` alone gives the final GDS as ``build/skew_engine/13_vt.gds``,
which ``make views`` copies, and ``make picture`` draws the layout picture
(``runs/skew_engine_layout.png``) with the standard cells coloured by unit.
The views are rebuilt from the layout and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``skew_engine.gds``
     - the final DEF streamed with the kit's cell GDS. The row stores and banks
       (``fakeram_256x128``, ``fakeregfile_64x64``) are empty cells, since the
       platform has only their abstracts, so the chip's GDS merge must supply
       them.
   * - ``skew_engine.lef``
     - abstract of the routed block, with the pins as drawn and every layer
       that the block uses blocked over the whole die
   * - ``skew_engine.v``
     - the final netlist, without taps, fillers and decaps
   * - ``skew_engine_ss.lib``, ``skew_engine_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written
       in a session with that corner's Liberty alone, in functional mode, from
       the functional constraints without their ``set_driving_cell`` lines
   * - ``skew_engine_ss.spef``, ``skew_engine_ff.spef``
     - OpenRCX's extraction of the final DEF with the platform's RCX rules,
       which sign-off times. ASAP7 has one set of rules, so both files carry
       the same wires.
   * - ``skew_engine_func.sdc``, ``skew_engine_shift.sdc``
     - each mode's constraints at 1000 MHz as the routed block reads them,
       written from the final database. The port budgets refer to the clock
       pin of the register nearest the mean clock arrival.
   * - ``skew_engine_func_937.sdc``, ``skew_engine_shift_937.sdc``
     - the same constraints at 937.5 MHz

Each target with ``LAYOUT=compact`` does the same for the compact layout, with
the same file names, module name and ports, in
``build/skew_engine_compact/views/``. Its picture is
``runs/skew_engine_compact_layout.png``.

Only the final DEFs are held to a checksum (``flow/releases.tsv``). The other
views are written again at each build, and the SPEF files carry the date of
their extraction, so they differ between builds in that line.

The models hold ``scan_en`` at 0, so they carry no scan arcs, and shift is
timed by the block's own sign-off with the budgets under `Port budgets`_. The
models leave out the input drivers, so the top's timing counts its own
drivers once. Paths through the SRAMs rest on their typical-only views and are
estimates.

Our own check ``make view-readback``, part of ``make signoff``, reads the views
back. The LEF must equal the routed DEF in size and in every pin's name, layer,
edge and position, and its obstructions must cover the block's metal on M1 to
M9. The SS and FF models are read under a small top that instantiates the
block with the functional port budgets, and each port group's worst setup and
hold slack must lie within 5 ps of sign-off's flat figure for the same group.
Both sides count each budget from the same register, and the top applies the
constraints' derates, since the models' arcs are written without them. The
5 ps covers the models' own approximation. Interpolation in their tables
costs about 1 ps on these nearly linear arcs. A driving cell sees a port net
as the pin's lumped capacitance, without the wire resistance that shields part
of it inside the block (5.5 fF of wire on ``ring_clk`` in run r13), which
moves an arrival by up to 3 ps. Together that is 4 ps, rounded up to 5 ps.

The reset inputs are timed only by a maximum delay that ignores clock latency,
and the models carry the capture clock's latency in their setup arcs. A top
timed with the models at 1000 MHz therefore reads the reset inputs about
135 ps (SS) and 73 ps (FF) more optimistic than the block is. The check
prints them without judging them, and the top must time the reset inputs
against the block's own slack on this bound, which was at 1000 MHz on the
released layout in run r30:

==============  =========  =========
Input           SS         FF
==============  =========  =========
``core_rst_n``  69.2 ps    274.4 ps
``ring_rst_n``  232.3 ps   365.5 ps
==============  =========  =========

Outline and pins
----------------

=========================  ===================================================
Item                       Size
=========================  ===================================================
Die                        199.26 x 99.63 um (19,852 um2), origin at its lower
                           left corner
Core                       194.94 x 95.31 um (18,580 um2), 353 rows of 0.27 um
Margin, die edge to core   2.16 um on every side
=========================  ===================================================

The outline is derived from the block's size and shape (specification,
section Floorplan). The abstract blocks every layer that the block uses over
the whole die, so the top's wires end at the pins and route around the block.
The table gives the signal pins in order from south to north on the west and
east edges and from west to east on the north and south edges. Spans are
between pin centres in die coordinates. Each signal pin is 0.4 um deep from the
die edge.

=====  =====  =============================================  =====  =====================
Edge   Layer  Ports in order                                 Pins   Span (um)
=====  =====  =============================================  =====  =====================
West   M6     ``md_in_valid``, ``md_in_data[0]`` to          289    y = 2.128 to 97.488
              ``md_in_data[287]``
West   M4     ``fill_valid``, ``fill_key[7:0]``,             34     y = 41.676 to 57.996
              ``fill_qty[23:0]``, ``fill_ready``
East   M6     ``md_out_valid``, ``md_out_data[0]`` to        289    y = 2.128 to 97.488
              ``md_out_data[287]``
East   M4     for lane 0 to 3, ``rq_valid[l]`` followed by   132    y = 2.412 to 48.348
              its 32 bits of ``rq_data``
North  M5     ``ring_in_valid``, ``ring_in_data[31:0]``,     68     x = 182.268 to 195.324
              ``ring_clk``, ``ring_rst_n``,
              ``ring_out_valid``, ``ring_out_data[31:0]``
South  M5     ``core_clk``, ``scan_en``                      2      x = 94.668 to 95.628
South  M5     ``scan_in[7:0]``, ``scan_out[7:0]``, in        16     x = 13.692 to 189.276
              pairs (see `Scan`_)
South  M5     ``core_rst_n``                                 1      x = 190.716
=====  =====  =============================================  =====  =====================

Bit ``i`` of ``md_in_data`` and of ``md_out_data`` lie on the same M6 track,
so the market-data bus can run straight through the block.

The ring pins are on M5 only, one every fourth track, over the ring fence at
the north end of the core's east strip (x = 181.980 to 195.588 um), which
holds the ring node and the reset synchronizers (specification, section
Pins). The requote pins lie on the east edge beside the strip's south half,
which holds their output registers. ``core_rst_n`` and chain 7's scan pins lie
on the south edge below the strip.

Compact layout
^^^^^^^^^^^^^^

The compact layout has a die of 184.14 x 92.07 um (16,954 um2) and a core of
179.82 x 87.75 um, 325 rows, with the same 2.16 um margin. Its pins keep the
edges, layers and orders above. The market data stands below the banks, so
the top's market-data bus meets the west and east edges between y = 2.128 and
61.328 um, not over the whole height. Pins of a group are spread over its span,
each on the nearest free track, so their pitch steps between the two figures
given.

=====  =====  ==========================================  ====  ======================  ============
Edge   Layer  Ports                                       Pins  Span (um)               Pitch (um)
=====  =====  ==========================================  ====  ======================  ============
West   M6     ``md_in_valid``, ``md_in_data``             289   y = 2.128 to 61.328     0.192, 0.256
West   M4     ``fill_*``                                  34    y = 37.884 to 54.204    0.480, 0.528
East   M6     ``md_out_valid``, ``md_out_data``           289   y = 2.128 to 61.328     0.192, 0.256
East   M4     ``rq_valid``, ``rq_data``                   132   y = 2.412 to 37.548     0.240, 0.288
North  M5     ring ports                                  68    x = 167.100 to 180.156  0.192, 0.240
South  M5     ``core_clk``, ``scan_en``                   2     x = 87.084 to 88.044
South  M5     ``scan_in[7:0]``, ``scan_out[7:0]``         16    x = 13.692 to 174.108
              in pairs
South  M5     ``core_rst_n``                              1     x = 175.548
=====  =====  ==========================================  ====  ======================  ============

Bit ``i`` of ``md_in_data`` and of ``md_out_data`` still lie on the same M6
track. The ring pins stand over the ring fence (x = 166.860 to 180.360 um).

Supply pins
^^^^^^^^^^^

VDD and VSS enter on M9 straps that run north to south over the core height,
1.6 um wide at a pitch of 10.8 um. Each VSS strap lies 2.6 um west of its VDD
strap, 1.0 um apart. The grid below them feeds every row and macro
(specification, section Power grid).

========  ========  ======  =====================  ======================
Layout    Net       Straps  Strap centres, x (um)  Span, y (um)
========  ========  ======  =====================  ======================
released  ``VDD``   18      6.76 to 190.36         2.151 to 97.479
released  ``VSS``   18      4.16 to 187.76         2.151 to 97.479
compact   ``VDD``   17      6.76 to 179.56         2.151 to 89.919
compact   ``VSS``   17      4.16 to 176.96         2.151 to 89.919
========  ========  ======  =====================  ======================

Sign-off holds every strap of each net at the ideal supply, so the chip's grid
must feed each of them.

Clocks
------

Every port budget counts from the block's own registers at their mean clock
arrival. The top's tree must therefore reach ``core_clk`` and ``ring_clk``
that much earlier than the neighbouring registers. The Liberty models carry
this latency in their clock arcs, so a top timed with them sees it without
further settings. The mean is taken over the registers of each clock, without
macros and clock gates, midway between early and late arrival. Functional and
shift mode give the same figures, and so do both grades, since the clock tree
does not change with the period.

=========  ============  =====================  ========  ========  ========  ===========================
Layout     Clock         Pin                    SS        TT        FF        Port registers off the mean
=========  ============  =====================  ========  ========  ========  ===========================
released   ``core_clk``  south, M5, x = 94.668  312.3 ps  219.3 ps  167.6 ps  19.8, 13.8, 11.7 ps (1,241)
released   ``ring_clk``  north, M5, x = 188.7   149.1 ps  103.2 ps  78.1 ps   2.3, 2.3, 2.1 ps (218)
compact    ``core_clk``  south, M5, x = 87.084  279.7 ps  195.7 ps  149.3 ps  13.7, 9.2, 8.8 ps (1,241)
compact    ``ring_clk``  north, M5              161.9 ps  112.3 ps  84.8 ps   4.1, 2.9, 2.7 ps (218)
=========  ============  =====================  ========  ========  ========  ===========================

The figures are those of run r30. At SS ``core_clk`` arrives about 13 ps
earlier than in release 1.8 on the released layout and about 46 ps earlier on
the compact one, so a top built around earlier views balances its tree
again. The last column is the largest distance of a
register on a port path from the mean, at SS, TT and FF, with the number of
such registers, and the budgets below must absorb it. The 55 spare flops hang
on leaves of the two trees and count in the mean. A top must balance its tree
for the layout that it carries.

Port budgets
------------

The table gives the time outside the block, counted from the mean clock
arrival. Every minimum is 0, so the block holds its own ports. The budgets
assume the named driver at each input and the named load at each output, and
both modes use 32 ps of setup and 8 ps of hold uncertainty with a 5% derate.

.. table:: Functional mode

   ==============================================  ============  ============  =====================
   Ports                                           Clock         Outside, max  Driver or load
   ==============================================  ============  ============  =====================
   ``fill_valid``, ``fill_key``, ``fill_qty``      ``core_clk``  425 ps        ``BUFx2_ASAP7_75t_R``
   ``fill_ready``                                  ``core_clk``  425 ps        2 fF
   ``md_in_valid``, ``md_in_data``                 ``core_clk``  530 ps        ``BUFx4_ASAP7_75t_R``
   ``md_out_valid``, ``md_out_data``               ``core_clk``  480 ps        6 fF
   ``rq_valid``, ``rq_data``                       ``core_clk``  480 ps        4 fF
   ``ring_in_valid``, ``ring_in_data``             ``ring_clk``  4 ns          ``BUFx2_ASAP7_75t_R``
   ``ring_out_valid``, ``ring_out_data``           ``ring_clk``  4 ns          4 fF
   ``core_rst_n``, ``scan_en``, ``scan_in[6:0]``   ``core_clk``  500 ps        ``BUFx4_ASAP7_75t_R``
   ``ring_rst_n``, ``scan_in[7]``                  ``ring_clk``  500 ps        ``BUFx4_ASAP7_75t_R``
   ``scan_out[6:0]``                               ``core_clk``  500 ps        4 fF
   ``scan_out[7]``                                 ``ring_clk``  500 ps        4 fF
   ``core_clk``, ``ring_clk``                                                  ``BUFx4_ASAP7_75t_R``
   ==============================================  ============  ============  =====================

The resets are asynchronous. Inside the block each one must reach its
synchronizers within one core period (1,000 ps at 1000 MHz and 1,066.67 ps
at 937.5 MHz, without clock latency), and it has no hold check (see `Views`_
for the block's own slack on this bound). ``scan_en`` is held at 0 in this
mode.

In shift mode both clocks run at 100 MHz with no fixed phase between them,
and ``scan_en``, ``core_rst_n`` and ``ring_rst_n`` are held high. Every port
then has 2.5 ns outside the block, against ``ring_clk`` for the ring ports,
``ring_rst_n``, ``scan_in[7]`` and ``scan_out[7]`` and against ``core_clk``
for all others. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output has 4 fF.

Both layouts meet both modes at every corner at both grades with these
budgets. The worst slack of each and its path are given in the sign-off notes
(sign-off notes, section Results).

Power and IR drop
-----------------

The specification allows a static drop of 3% a rail, 21 mV of the 0.7 V
supply. Drops along the chip's grid and along the block's grid add, so this
limit is shared between the two levels. The block takes 6.3 mV of it on VDD
and 7.1 mV on VSS, measured from its own M9 pins at 1000 MHz on the released
layout (run r30). That leaves 14.7 mV (2.10%) on VDD and 13.9 mV (1.99%) on
VSS for the chip's grid up to those pins. The compact layout drops less, so
the chip's share is the same with either layout.

The block's power at each grade, with the share in the macros, and its drops
are given in the sign-off notes (sign-off notes, section Results). They are
estimates, because the SRAM macros have typical-only views and the activity
comes from a simulation without cell delays.

Resets
------

Both resets are asynchronous and active low, and each is synchronized inside
the block. Their minimum lengths, their order and what each does at the ports
are given in the interface (interface, section Resets). For the chip's reset
controller this means:

- Either reset may fall and rise while ``core_clk`` runs or while it is
  stopped, so the controller need not know when the core PLL relocks or the
  clock is stopped to save power. ``ring_clk`` must run during every reset.
- After a reset given while ``core_clk`` was stopped, the block catches up
  once the clock runs again, and fills offered in that time may be lost
  (interface, section Core clock stopped).
- At power-up both resets are asserted with both clocks running. The hedge
  rows, inventories and gains have no reset value, so they must be written
  over the ring before the first fill.
- Commands that reach the node while the core reset is still clearing are
  answered ``RESET`` and not carried out, and the ring master retries them.
  After ``ring_rst_n`` rises the node takes no word until it sees an idle
  slot, so the ring master sends an idle word first.

Ring
----

The block's ring node answers to the address in the 6-bit parameter
``RING_NODE``, which is 1 in the views. Every node on the chip's ring needs an
address of its own. A different address needs a rebuild with the parameter's
value changed in the block's RTL, since the hardened netlist holds it as
constants. The ``INFO`` register returns the address in bits 13:8, so the
chip can read it back over the ring (interface, section Address map).

The node runs on ``ring_clk`` alone and forwards other nodes' frames while
``core_clk`` is stopped, so the nodes downstream are cut off only for the
length of a ring reset (interface, section Core clock stopped).

Scan
----

The block has eight muxed-flop scan chains for the tester. ``scan_en`` high
selects shift in every chain and opens every clock gate. Chains 0 to 6 hold
the core domain's registers and shift on ``core_clk``, and chain 7 holds the
ring domain's and shifts on ``ring_clk``. Both clocks must run at the shift
rate while the chains shift. Each core chain's input and output pins lie
together on the south edge below the chain's part of the core, and those of
chain 7 below the east strip, beside ``core_rst_n``.

=====  ====================================  ============  =====  ====================
Chain  ``scan_in``, ``scan_out`` at x (um)   Clock         Flops  ``scan_out``
=====  ====================================  ============  =====  ====================
0      13.692, 14.652                        ``core_clk``  643    ``scan_in`` inverted
1      43.452, 44.412                        ``core_clk``  642    ``scan_in`` as sent
2      77.628, 78.588                        ``core_clk``  642    ``scan_in`` as sent
3      96.108, 97.068                        ``core_clk``  643    ``scan_in`` inverted
4      127.020, 127.980                      ``core_clk``  642    ``scan_in`` as sent
5      159.996, 160.956                      ``core_clk``  642    ``scan_in`` as sent
6      182.700, 183.660                      ``core_clk``  642    ``scan_in`` as sent
7      188.316, 189.276                      ``ring_clk``  407    ``scan_in`` inverted
=====  ====================================  ============  =====  ====================

Pin positions are those of the released layout (run r13), and the lengths are
those of run r30 on both layouts, 4,903 flops in all. The 55 spare flops are
on no chain until a fix uses them (see `Metal-only fixes with the spare
cells`_). A bit set on ``scan_in[i]`` before shift edge ``k`` appears on
``scan_out[i]`` after edge ``k + L - 1``, where ``L`` is the chain's length,
so the longest chain unloads in 643 shift cycles (6.43 us at 100 MHz).

ASAP7's scan flop has only an inverted output, and each flop takes its scan
input from the inverted output of the one before it. A chain therefore inverts
once per flop, and the buffers and inverter pairs that the flow puts on a chain
keep its polarity. A chain of even length passes its bits unchanged and a chain
of odd length inverts them. The scan-flush check traces each chain in the final
netlist, counts its inversions, shifts random bits through all eight chains
and expects each ``scan_out`` to follow that count.

The order of the flops within each chain follows the layout and may change
between runs, while the lengths and clocks stay. The tester takes the order
from the netlist view of the same run, tracing each chain back from its
``scan_out``. Only shift is checked in this project, and the hand-off holds
no capture patterns.

Vt mix and leakage
------------------

Flops and clock buffers are RVT. After routing, Vt recovery moves cells with
slack to a slower Vt on the routed database. The specification's limits are
SLVT at most 28% and RVT at least 35% of cells (specification, section Vt
plan). The 660 spare cells are RVT and count in the shares, while taps, end
caps, fillers, decaps and macros are not counted. Each layout closes at
1000 MHz and keeps the same cells at 937.5 MHz. The shares and the leakage at
TT of each layout are given in the sign-off notes (sign-off notes, section
Results).

Releases
--------

A release is named by the commit from which its release run was made. From
release 1.1 to 1.9, the commits after a release's commit change only documents,
run records and the checksum list, and for 1.2 also the ring model.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 13 59

   * - Release
     - Commit
     - Run
     - Final stage
     - What changed
   * - 1.0
     - 37475ca (documents completed in 3968056)
     - r08
     - ``13_vt``
     - the first signed-off block, at the 353-row outline
   * - 1.1
     - 5a90ede
     - r13
     - ``13_vt``
     - every unit fenced into its place, a clock trunk for each lane, a fanout
       limit, and the ring pins over the ring and configuration logic. The
       outline and pins of every later release of the released layout are
       1.1's.
   * - 1.2
     - 4c163b3
     - r15
     - ``14_reset_eco``
     - an ECO on 1.1's routed layout that lets either reset be given while
       ``core_clk`` is stopped. It adds 21 registers and 36 gates in the ring
       fence and moves, resizes or removes no cell of 1.1. It could not be
       metal-only, because 1.1 carried no spare cells.
   * - 1.3
     - dff5080
     - r18
     - ``13_vt``
     - the 1000 MHz grade, a new layout of 1.2's RTL, now folded into
       ``rtl/``, signed off at 1000 and at 937.5 MHz. The lane clock groups
       are trimmed after the lead chains, the macro clock leads sized, and 53
       clusters of spare cells placed. The cells stand elsewhere than 1.2's,
       while a top built around 1.2's views keeps its floorplan.
   * - 1.4
     - 84fa5f5
     - r20
     - ``14_status``
     - a metal-only ECO on 1.3's routed layout that adds ``STATUS``, with a
       sticky saturation flag for each lane, and the layout revision 1 in
       ``INFO``. 81 spare cells are rewired and 22 pins of existing cells
       moved, and no cell is added, removed, resized or moved (runs r19 and
       r20, and specification, section Saturation status ECO). The outline,
       pins, abstract and clock tree are 1.3's, so a top built around 1.3's
       views keeps its floorplan, while the netlist, GDS, timing models and
       parasitics change.
   * - 1.5
     - 03c732e
     - r24
     - ``13_vt``
     - a base-layer revision. 1.4's saturation status is folded into
       ``rtl/``, ``model/`` and ``tb/``, the layout revision reads 2 on two
       tie cells, and the block is laid out again at the frozen outline with
       fresh spares and the clock tree brought to its plan. Every view
       changes, and ``core_clk`` arrives about 55 ps earlier at SS than in
       1.3 (357.0 ps), so a top built around earlier views balances its tree
       again.
   * - 1.6
     - b714e04
     - r27
     - ``13_vt`` of the compact layout
     - the compact layout, release 1.5's netlist laid out at 64% in a die
       14.6% smaller and signed off at both grades with configurations of its
       own, whose limits are 1.5's but for the outline. The released layout's
       final DEF is release 1.5's byte for byte.
   * - 1.7
     - c22c334
     - r28
     - as in 1.6
     - documents and hand-off; both layouts' databases as in 1.6
   * - 1.8
     - 56323eb
     - r29
     - ``13_vt`` of each layout
     - the reset mends at the ports (the ring node's view of the core side,
       the fill FIFO's clear one edge after ``fill_ready`` falls), and both
       layouts laid out again from synthesis with four more registers. Every
       view of both layouts changes, the released layout's requote pins move
       along the east edge by at most 0.29 um, two core chains and the ring
       chain are longer, and ``core_clk`` arrives about 24 ps later at SS on
       the released layout.
   * - 1.9
     - 6c85d7a
     - r30
     - ``13_vt`` of each layout
     - the fill FIFO's head held not valid, and ``fill_ready`` registered from
       the cleared count, at the edge that clears the FIFO, so that a core
       reset of one cycle loses the waiting fills; both layouts laid out again
       from synthesis with the same registers. Every view of both layouts
       changes, the requote pins of both layouts move down the east edge by at
       most 0.29 um (on the released layout back to release 1.7's places),
       and ``core_clk`` arrives about 13 ps (released) and 46 ps (compact)
       earlier at SS.

Each release builds from its own commit with ``make final`` at eight threads.
``make release-rebuild RELEASE=N`` clones the commit, runs ``make final`` in a
clean environment and checks the final stage's DEF against the sha256 in
``flow/releases.tsv``. The rows of releases 1.6 and 1.7 are the compact layout
(``make final LAYOUT=compact``), whose released layout is release 1.5's.
Releases 1.8 and 1.9 have a row for each layout, and ``RELEASE_LAYOUT=compact``
picks the compact one. ``make signoff`` checks both layouts against release
1.9's rows. The sign-off of an earlier release is not repeated against the later
lock. Release 1.4's patches, gate list and ECO configurations stay in its own
commit.

Metal-only fixes with the spare cells
-------------------------------------

A late fix that fits into the block's spare cells can be made in metal alone.
Every cell of the layout, fill included, stays where it is, and only wires and
vias change. For the top this means:

- The outline, ports, pins, abstract, GDS base layers and clock tree stay
  those of the release, so a top built around the block keeps its floorplan
  and its clock balance.
- The netlist, the GDS metal layers, the timing models and the parasitics
  change, and the fix's views replace the release's.
- The layout revision in ``INFO`` is raised (see `Layout revision`_).

Release 1.4 was made in this way (see `Releases`_), and neither layout uses a
spare today. Each fence carries clusters of spare cells, each with one scan
flop on its clock's tree, nine gates and a high and a low tie (specification,
section Spare cells). A fix takes the cluster nearest the logic to be changed,
in the same fence, and for a flop the cluster whose flop is on the right
clock. A flop that registers a tight path also needs a clock that arrives late
enough, so the nearest flop is not always the one to take. ``make
spare-check`` prints the clusters by fence, and every spare is named
``spare_FENCE_CLUSTER_KIND`` (for example ``spare_lane0_3_buf``), with its tie
nets ``spare_FENCE_CLUSTER_hi`` and ``_lo``.

A fix is a gate list, in which each line joins one pin of a cell to a net. It
is applied to a copy of the final stage by ``make metal-fix
METAL_FIX_GATES=LIST``, which routes the touched nets alone and stops on a bad
list or on any cell added, removed, resized or moved (specification, section
Metal-only fixes).

Frozen comparison
^^^^^^^^^^^^^^^^^

Sign-off's ``frozen`` check compares the fixed layout with the one that it
started from. The revision trial's configuration
``signoff/skew_engine_1000_metal.toml`` starts from the copy of the base
stage in the fix's folder, and make names the folder and the base stage
(``-D metal_stage=...``, ``-D metal_base=...``). It keeps these items:

.. code-block:: toml

   [frozen]
   start = "build/metal_fix/$metal_stage/$metal_base.def"
   keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

Goals of at most 0 on ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` hold every cell in place as well. The configuration is
the 1000 MHz grade's, and the trial runs only its ``frozen``, ``goals``,
``placement``, ``bench`` and ``routing`` checks. A released fix is signed off
whole at both grades, with these items added to each grade's configuration.

``base_layers`` holds every cell and fill cell in its place, which is what
makes the change metal-only, and ``clock_tree`` holds the tree's cells, places
and sinks. No ``except`` entry is needed, because nothing under these keeps
changes when pins are only rewired, and an ``except`` name that matches no
change fails the check. ``except = ["spare*"]`` is only of use together with
``netlist``, where it excuses the spares' own pins. The cells whose inputs a
fix moves onto a spare's output still show as changed, so ``netlist`` cannot
be kept for a functional fix (run r17).

Layout revision
^^^^^^^^^^^^^^^

Every metal fix sets a new layout revision in ``INFO`` bits 19:16, from its
layout's own range, so that the revision of a fixed block also tells which
layout it is (interface, section Address map). ``make revision-check`` fails a
revision outside that range. The revision is held on two tie cells, and each
bit is one load pin on one of their nets (specification, section Layout
revision), so a new value is set by moving pins, with no spare.

#. ``make revision-gates REVISION_VALUE=N`` writes the pins to move as a gate
   list, ``build/metal_fix/14_metal/revision_N.txt``. Its lines are added to
   the fix's own list.
#. ``make metal-fix`` applies the whole list.
#. ``LAYOUT_REVISION`` in ``flow/config.mk`` is raised to N in the same
   change, so that ``make revision-check`` holds the new layout to it. The
   fix's RTL sets the wrapper's ``VALUE`` to N, and its model sets
   ``LAYOUT_REVISION`` to N, since the bench takes every ``INFO`` value from
   the model.

``make revision-trial`` takes these steps on a copy of the final stage with
N = 13 and is not released (specification, section Metal-only fixes).

After the fix
^^^^^^^^^^^^^

* The equivalence and RTL checks compare against the changed RTL, and the
  bench runs on it. The changed RTL, model and benches are kept as patched
  copies, so that the flow still builds the base layout from the released
  RTL.
* Every used spare is listed in ``flow/used_spares.txt`` with its use, in the
  same change as the fix. The spare check, the scan trace and the floorplan
  check hold the layout to that list (specification, section Used spares).
* Every used flop joins a chain of its own clock, which grows by one flop and
  one inversion. The shift bench and the tester's patterns take the new length
  from the trace.
* Every used flop is given with the RTL register that it holds, so that the
  equivalence check pairs the two by name.

Repository
----------

========================  =========================================================
Folder                    Contents
========================  =========================================================
``rtl/``                  SystemVerilog, one module per file, with the saturation
                          status and the layout revision's tie cells, and in
                          ``rtl/sim/`` the SRAM macros' simulation models
``model/``, ``tb/``       reference model and the self-checking top-level testbench
``models/``               the ring message model and the lane pipeline model
                          (Murphi), run by ``make model``
``constraints/``          SDC by mode (``func.sdc``, ``shift.sdc``) and the flow's
                          own ``flow.sdc``, each reading the grade's period
``flow/``                 one Tcl script per layout stage, the metal-fix stage, the
                          flow's settings by stage with those that separate the two
                          layouts (``config.mk``), the used spares and the earlier
                          releases' checksums
``checks/``, ``tests/``   the project's own checks (floorplan, size, scan chains,
                          reset from unknown, Vt mix, view read-back, spare cells,
                          layout revision), the reset-stop bench, their inputs and
                          the planted faults
``signoff/``              sign-off configuration of each grade of each layout, the
                          revision trial's configuration, the specification's
                          locked limits, and the planted faults
``doc/``                  specification, interface, integration notes, sign-off
                          notes and the design review
``runs/``                 the table of runs, a record of each run that decided
                          something, and report excerpts
``tools/``                everything that names the synthesis, layout, simulation
                          and equivalence tools, with their versions and the step
                          that each runs
========================  =========================================================
