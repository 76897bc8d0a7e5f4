Limber-SKE integration notes
============================

Limber-SKE is handed over as one flat hardened block, ``skew_engine``, on
ASAP7. The chip carries one instance, clocked at 1000 MHz on ``core_clk`` and
125 MHz on ``ring_clk``, with scan shift at 100 MHz on both. The same layout
is also signed off at 937.5 MHz, the grade of releases 1.0 to 1.2, for a chip
that keeps that clock. The die is 199.26 x 99.63 um, with its supply pins on
M9 and its signal pins on M4 to M6. Every measured figure below names the run
that made it, and the run records give the details. Release 1.5 lays the
block out again with the outline and pins of release 1.1 (see Releases), and
its release run is r24. A figure that names run r13, the release run of 1.1,
is one that the later layouts keep, such as a pin position.

Release 1.6 adds a compact layout of the same design, for a chip whose slot
is smaller but has the same neighbours. Its die is 184.14 x 92.07 um, and it
keeps the module name, the ports and each pin's edge, layer and order. The
sections below give where it differs, with the figures of run r26. The
released layout stays release 1.5's database.

Views
-----

``make views`` writes the hand-off views from the final stage into
``build/skew_engine/views/``, and builds the layout first if it is missing.
The final stage is ``13_vt``, and ``make final`` alone gives the final GDS as
``build/skew_engine/13_vt.gds``. Release 1.4's final stage was ``14_status``,
its fix on release 1.3's ``13_vt`` (see `Release 1.4`_). The views are
rebuilt from the layout and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Target
     - Contents
   * - ``skew_engine.gds``
     - ``make final``, copied by ``make views``
     - the final DEF streamed with the kit's cell GDS. The row stores and
       banks (``fakeram_256x128``, ``fakeregfile_64x64``) are empty cells,
       since the platform has only their abstracts, so the chip's GDS merge
       must supply them.
   * - ``skew_engine.lef``
     - ``make views``
     - abstract of the routed block, with the pins as drawn and every layer
       that the block uses blocked over the whole die
   * - ``skew_engine.v``
     - ``make views``
     - the final netlist, without taps, fillers and decaps
   * - ``skew_engine_ss.lib``, ``skew_engine_ff.lib``
     - ``make views``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C). Each is
       written in a session with that corner's Liberty alone, in functional
       mode, from the functional constraints without their
       ``set_driving_cell`` lines.
   * - ``skew_engine_ss.spef``, ``skew_engine_ff.spef``
     - ``make views``
     - OpenRCX's extraction of the final DEF with the platform's RCX rules,
       the extraction that sign-off times, and the wires under both models.
       ASAP7 has one set of rules, so both files carry the same wires.
   * - ``skew_engine_func.sdc``, ``skew_engine_shift.sdc``
     - ``make views``
     - each mode's constraints at 1000 MHz as the routed block reads them,
       written from the final database. The port budgets refer to the clock
       pin of the register nearest the mean clock arrival.
   * - ``skew_engine_func_937.sdc``, ``skew_engine_shift_937.sdc``
     - ``make views``
     - the same constraints at 937.5 MHz, for a chip that runs that grade.
       The port budgets in ps are the same at both grades.

The compact layout's views have the same file names, module name and ports.
``make views LAYOUT=compact`` writes them from its own final stage into
``build/skew_engine_compact/views/``, and its final GDS is
``build/skew_engine_compact/13_vt.gds``.

The models hold ``scan_en`` at 0, so they carry no scan arcs, and shift is
timed by the block's own sign-off with the budgets under Port budgets. The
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
constraints' derates, since the models' arcs are written without them. What
remains is the models' own approximation: interpolation in their tables
(about 1 ps on these nearly linear arcs) and a driving cell that sees a port
net as the pin's lumped capacitance, without the wire resistance that shields
part of it inside the block (5.5 fF of wire on ``ring_clk`` in run r13), which
moves an arrival by up to 3 ps. Together that is 4 ps, rounded up to 5 ps. The
reset inputs are timed only by a maximum delay that ignores clock latency, and
the models carry the capture clock's latency in their setup arcs, so in run
r24 a top timed with the models at 1000 MHz reads the reset inputs about
130 ps (SS) and 71 ps (FF) more optimistic than the block is. The check prints
them and does not judge them, and the top must time the reset inputs against
the block's own figure: in run r24 the block's slack on this bound at
1000 MHz was 83.2 ps for ``core_rst_n`` and 215.3 ps for ``ring_rst_n`` at SS
(282.2 and 356.5 ps at FF).

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - Die
     - 199.26 x 99.63 um (19,852 um2), origin at its lower left corner
   * - Core
     - 194.94 x 95.31 um (18,580 um2), 353 rows of 0.27 um
   * - Margin, die edge to core
     - 2.16 um on every side

The outline is derived in the Limber-SKE specification, section Floorplan.
The abstract blocks every layer that the block uses over the whole die, so
the top's wires end at the pins and route around the block. The table gives
the signal pins as placed in run r13, in order from south to north on the west
and east edges and from west to east on the north and south edges. Spans are
between pin centres in die coordinates. Each signal pin is 0.4 um deep from
the die edge.

.. list-table::
   :header-rows: 1
   :widths: 9 8 51 8 24

   * - Edge
     - Layer
     - Ports in order
     - Pins
     - Span (um)
   * - West
     - M6
     - ``md_in_valid``, ``md_in_data[0]`` to ``md_in_data[287]``
     - 289
     - y = 2.128 to 97.488
   * - West
     - M4
     - ``fill_valid``, ``fill_key[7:0]``, ``fill_qty[23:0]``, ``fill_ready``
     - 34
     - y = 41.676 to 57.996
   * - East
     - M6
     - ``md_out_valid``, ``md_out_data[0]`` to ``md_out_data[287]``
     - 289
     - y = 2.128 to 97.488
   * - East
     - M4
     - for lane 0 to 3, ``rq_valid[l]`` followed by its 32 bits of
       ``rq_data``
     - 132
     - y = 2.412 to 48.348
   * - North
     - M5
     - ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_clk``,
       ``ring_rst_n``, ``ring_out_valid``, ``ring_out_data[31:0]``
     - 68
     - x = 182.268 to 195.324
   * - South
     - M5
     - ``core_clk``, ``scan_en``
     - 2
     - x = 94.668 to 95.628
   * - South
     - M5
     - ``scan_in[7:0]``, ``scan_out[7:0]``, in pairs (see Scan)
     - 16
     - x = 13.692 to 189.276
   * - South
     - M5
     - ``core_rst_n``
     - 1
     - x = 190.716

Bit ``i`` of ``md_in_data`` and of ``md_out_data`` lie on the same M6 track,
so the market-data bus can run straight through the block.

The ring pins lie on the north edge above the core's east strip (x = 181.980
to 195.588 um), whose north half holds the ring node and the reset
synchronizers. The requote pins lie on the east edge beside the strip's
south half, which holds their output registers. ``core_rst_n`` and chain 7's
scan pins lie on the south edge below the strip.

Compact layout
^^^^^^^^^^^^^^

The compact layout has a die of 184.14 x 92.07 um (16,954 um2) and a core of
179.82 x 87.75 um, 325 rows, with the same 2.16 um margin. Its pins keep the
edges, layers and orders above. The market data stands below the banks, so
the top's market-data bus meets the west and east edges between y = 2.128 and
61.328 um, not over the whole height. The table gives the pins of run r26.
Pins of a group are spread over its span, each on the nearest free track, so
their pitch steps between the two figures given.

.. list-table::
   :header-rows: 1
   :widths: 9 8 45 8 18 12

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
     - Pitch (um)
   * - West
     - M6
     - ``md_in_valid``, ``md_in_data``
     - 289
     - y = 2.128 to 61.328
     - 0.192, 0.256
   * - West
     - M4
     - ``fill_*``
     - 34
     - y = 37.884 to 54.204
     - 0.480, 0.528
   * - East
     - M6
     - ``md_out_valid``, ``md_out_data``
     - 289
     - y = 2.128 to 61.328
     - 0.192, 0.256
   * - East
     - M4
     - ``rq_valid``, ``rq_data``
     - 132
     - y = 2.412 to 37.548
     - 0.240, 0.288
   * - North
     - M5
     - ring ports
     - 68
     - x = 167.100 to 180.156
     - 0.192, 0.240
   * - South
     - M5
     - ``core_clk``, ``scan_en``
     - 2
     - x = 87.084 to 88.044
     -
   * - South
     - M5
     - ``scan_in[7:0]``, ``scan_out[7:0]``, in pairs
     - 16
     - x = 13.692 to 174.108
     -
   * - South
     - M5
     - ``core_rst_n``
     - 1
     - x = 175.548
     -

Bit ``i`` of ``md_in_data`` and of ``md_out_data`` still lie on the same M6
track. The ring pins lie above the ring fence (x = 166.860 to 180.360 um).

Supply pins
^^^^^^^^^^^

VDD and VSS enter on M9 straps that run north to south over the core height.
The grid below them is described in the Limber-SKE specification, section
Power grid.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 12 36 24

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Strap centres, x (um)
     - Span, y (um)
   * - ``VDD``
     - M9
     - 18
     - 1.6
     - 6.76 to 190.36, pitch 10.8
     - 2.151 to 97.479
   * - ``VSS``
     - M9
     - 18
     - 1.6
     - 4.16 to 187.76, pitch 10.8
     - 2.151 to 97.479

Each VSS strap lies 2.6 um west of its VDD strap, 1.0 um apart. Sign-off held
all 18 straps of each net at the ideal supply, so the chip's grid must feed
each of them.

The compact layout has 17 straps a rail, on the same width, pitch and offsets,
and the chip's grid must feed each of them.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 12 36 24

   * - Net, compact
     - Layer
     - Straps
     - Width (um)
     - Strap centres, x (um)
     - Span, y (um)
   * - ``VDD``
     - M9
     - 17
     - 1.6
     - 6.76 to 179.56, pitch 10.8
     - 2.151 to 89.919
   * - ``VSS``
     - M9
     - 17
     - 1.6
     - 4.16 to 176.96, pitch 10.8
     - 2.151 to 89.919

Clocks
------

Every port budget counts from the block's own registers at their mean clock
arrival. The top's tree must therefore reach ``core_clk`` and ``ring_clk``
that much earlier than the neighbouring registers. The Liberty models carry
this latency in their clock arcs, so a top timed with them sees it without
further settings. The mean is taken over the registers of each clock, without
macros and clock gates, midway between early and late arrival. Functional and
shift mode give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 12 12 28

   * - Clock
     - Pin
     - SS
     - TT
     - FF
     - Port registers off the mean, SS
   * - ``core_clk``
     - south, M5, x = 94.668
     - 301.7 ps
     - 211.6 ps
     - 161.7 ps
     - 14.0 ps (1,241 registers)
   * - ``ring_clk``
     - north, M5, x = 188.700
     - 154.4 ps
     - 106.8 ps
     - 80.9 ps
     - 2.5 ps (218 registers)

The figures are from run r24 and are the same at both grades, since the clock
tree does not change with the period. The last column is the largest distance
of a register on a port path from the mean, which the budgets below must
absorb. At TT and FF it is 13.3 and 13.7 ps on ``core_clk``. The 55 spare
flops hang on leaves of the two trees and count in the mean. Release 1.5's
tree put ``core_clk`` about 55 ps earlier at SS than release 1.3's (357.0
ps), so a top built around earlier views must balance its tree again.

On the compact layout the mean arrival of ``core_clk`` is 316.4 ps at SS,
221.6 ps at TT and 168.8 ps at FF in sign-off (run r26), 14.7 ps later at SS
than on the released layout, and the port registers lie within 12.1, 8.9 and
9.2 ps of it. ``ring_clk`` arrives at 173.9, 120.5 and 91.0 ps. A top must
balance its tree for the layout that it carries.

Port budgets
------------

The tables give the time outside the block, counted from the mean clock
arrival. Every minimum is 0, so the block holds its own ports. The budgets
assume the named driver at each input and the named load at each output, and
both modes use 32 ps of setup and 8 ps of hold uncertainty with a 5% derate.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 40 14 14 32

   * - Ports
     - Clock
     - Outside, max
     - Driver or load
   * - ``fill_valid``, ``fill_key``, ``fill_qty``
     - ``core_clk``
     - 425 ps
     - ``BUFx2_ASAP7_75t_R``
   * - ``fill_ready``
     - ``core_clk``
     - 425 ps
     - 2 fF
   * - ``md_in_valid``, ``md_in_data``
     - ``core_clk``
     - 530 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``md_out_valid``, ``md_out_data``
     - ``core_clk``
     - 480 ps
     - 6 fF
   * - ``rq_valid``, ``rq_data``
     - ``core_clk``
     - 480 ps
     - 4 fF
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 4 ns
     - ``BUFx2_ASAP7_75t_R``
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 4 ns
     - 4 fF
   * - ``core_rst_n``, ``scan_en``, ``scan_in[6:0]``
     - ``core_clk``
     - 500 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``ring_rst_n``, ``scan_in[7]``
     - ``ring_clk``
     - 500 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_out[6:0]``
     - ``core_clk``
     - 500 ps
     - 4 fF
   * - ``scan_out[7]``
     - ``ring_clk``
     - 500 ps
     - 4 fF
   * - ``core_clk``, ``ring_clk``
     -
     -
     - ``BUFx4_ASAP7_75t_R``

The resets are asynchronous. Inside the block each one must reach its
synchronizers within one core period (1,000 ps at 1000 MHz and 1,066.67 ps
at 937.5 MHz, without clock latency), and it has no hold check. ``scan_en`` is held at 0 in this mode.

In shift mode both clocks run at 100 MHz with no fixed phase between them,
and ``scan_en``, ``core_rst_n`` and ``ring_rst_n`` are held high. Every port
then has 2.5 ns outside the block, against ``ring_clk`` for the ring ports,
``ring_rst_n``, ``scan_in[7]`` and ``scan_out[7]`` and against ``core_clk``
for all others. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output has 4 fF.

Sign-off of run r24 met both modes at every corner at both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack
     - 1000 MHz
     - 937.5 MHz
   * - Setup, functional, SS / TT / FF
     - +32.1 / +192.4 / +259.4 ps
     - +98.8 / +259.0 / +326.1 ps
   * - Setup, shift, SS
     - +673.7 ps
     - +740.4 ps
   * - Hold, both modes, SS / TT / FF
     - +24.2 / +11.0 / +5.2 ps
     - +24.2 / +11.0 / +5.2 ps

The worst setup path at both grades runs from ``fill_valid`` into the fill
FIFO's count, and the fill inputs into the FIFO's entry clock gates follow
within 4 ps. The worst hold path is lane 1's ``s5_target`` to ``s6_target``.

Power and IR drop
-----------------

Power is measured on the testbench's workload run (``+test=workload``, run at
each grade's period, 13.6 us at 1000 MHz and 13.9 us at 937.5 MHz) in
functional mode at TT, with every pin annotated. The macros' power is what their typical-only Liberty gives, plus the
row store power that the specification's limits add, so power and IR drop are
estimates. The activity comes from a simulation without cell delays and leaves
out glitch power.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (run r24, estimates)
     - 1000 MHz
     - 937.5 MHz
   * - Block power at the workload
     - 45.7 mW (65 mA at 0.7 V)
     - 43.1 mW (62 mA)
   * - of which the eight SRAM macros
     - 39.2 mW
     - 36.8 mW
   * - of which standard cells
     - 6.5 mW (clock 2.5, registers 1.7, logic 2.3)
     - 6.2 mW (clock 2.4, registers 1.7, logic 2.2)
   * - Static drop on VDD, worst at lane 0's bank
     - 6.3 mV (0.90%), 30% of the 3%
     - 5.9 mV (0.84%)
   * - Static drop on VSS, worst at lane 1's bank
     - 6.1 mV (0.87%), 29% of the 3%
     - 5.7 mV (0.82%)

The specification allows a static drop of 3% a rail, 21 mV of the 0.7 V
supply. Drops along the chip's grid and along the block's grid add, so this
limit is shared between the two levels. At 1000 MHz in run r24 the block
takes 6.3 mV of it on VDD and 6.1 mV on VSS, measured from its own M9 pins.
That leaves 14.7 mV (2.10%) on VDD and 14.9 mV (2.13%) on VSS for the chip's
grid up to those pins.

The compact layout keeps within the block's share. At 1000 MHz in run r26 it
draws 45.55 mW and drops 5.85 mV (0.835%) on VDD, worst at bank 3, and
5.43 mV (0.776%) on VSS, so the chip's grid keeps the same 14.7 and 14.9 mV
with either layout. At 937.5 MHz it draws 42.90 mW and drops 5.49 and 5.11
mV.

Resets
------

Both resets are asynchronous and active low. Each is synchronized inside the
block by two flops in every clock domain that it acts on, and then acts
synchronously. What each reset does at the ports is given in the Limber-SKE
interface, section Resets.

- Each reset must be held low for at least four ``ring_clk`` cycles (32 ns),
  alone or together with the other, with ``ring_clk`` running. Since release
  1.2 either reset may fall and rise while ``core_clk`` runs or while it is
  stopped, so the chip's reset controller need not know when the core PLL
  relocks or the clock is stopped to save power.
- Where ``core_clk`` may stop, each reset stays high for at least 32 ns
  between two pulses.
- Once ``core_clk`` runs again after a reset given while it was stopped, the
  block catches up within 120 ns. The core domain's reset then begins within
  48 ns of the restart, and a fill taken before it is lost, as at any core
  reset. Until the block has caught up, the node answers this block's
  commands ``RESET`` and forwards every other frame.
- The two resets may fall and rise in any order. The crossing between the
  clock domains clears from the first reset to fall until after the last one
  to rise.
- At power-up both resets are asserted with both clocks running. The hedge
  rows, inventories and gains have no reset value and keep their contents
  through both resets, so they must be written over the ring before the first
  fill.
- Commands whose header reaches the node up to the second ring edge after
  ``core_rst_n`` rises, or the third if a synchronizer goes metastable, are
  still answered ``RESET`` and not carried out. The ring master retries them.
- After ``ring_rst_n`` rises the node takes no word until it sees an idle
  slot, so the ring master sends an idle word first.
- The first fill after a core reset is taken at the first edge at which
  ``fill_ready`` is high.
- While the chains shift, both resets are held high.

Ring
----

The block's ring node answers to the address in the 6-bit parameter
``RING_NODE``, which is 1 in the views. Every node on the chip's ring needs an
address of its own. A different address needs a rebuild with the parameter's
value changed in the block's RTL, since the hardened netlist holds it as
constants. The ``INFO`` register returns the address in bits 13:8, so the
chip can read it back over the ring. The register and memory addresses behind
the node are given in the Limber-SKE interface, section Address map.

What the ring does while ``core_clk`` is stopped is given in the Limber-SKE
interface, section Core clock stopped. Commands are accepted up to four
outstanding and later ones answered ``BUSY``, and the four complete in arrival
order once the clock runs again. Either reset may fall and rise while
``core_clk`` is stopped. After a ring reset released during the stop the node
forwards frames again at once, so the nodes downstream are cut off only for
the reset's own length, and it answers its own commands ``RESET`` until the
clock runs again and the block has caught up (see Resets above).

Scan
----

The block has eight muxed-flop scan chains for the tester. ``scan_en`` high
selects shift in every chain and opens every clock gate. Chains 0 to 6 hold
the core domain's registers and shift on ``core_clk``, and chain 7 holds the
ring domain's and shifts on ``ring_clk``. Both clocks must run at the shift
rate while the chains shift. Each core chain's input and output pins lie
together on the south edge below the chain's part of the core, and those of
chain 7 below the east strip, beside ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 12 36

   * - Chain
     - ``scan_in``, ``scan_out`` at x (um)
     - Clock
     - Flops
     - ``scan_out`` after ``L`` edges
   * - 0
     - 13.692, 14.652
     - ``core_clk``
     - 642
     - ``scan_in`` as sent
   * - 1
     - 43.452, 44.412
     - ``core_clk``
     - 642
     - ``scan_in`` as sent
   * - 2
     - 77.628, 78.588
     - ``core_clk``
     - 642
     - ``scan_in`` as sent
   * - 3
     - 96.108, 97.068
     - ``core_clk``
     - 642
     - ``scan_in`` as sent
   * - 4
     - 127.020, 127.980
     - ``core_clk``
     - 642
     - ``scan_in`` as sent
   * - 5
     - 159.996, 160.956
     - ``core_clk``
     - 642
     - ``scan_in`` as sent
   * - 6
     - 182.700, 183.660
     - ``core_clk``
     - 642
     - ``scan_in`` as sent
   * - 7
     - 188.316, 189.276
     - ``ring_clk``
     - 405
     - ``scan_in`` inverted

Pin positions are those of run r13, and the lengths are those of run r24,
4,899 flops in all. The 55 spare flops are on no chain until a fix uses them
(see `Metal-only fixes with the spare cells`_). A bit set on ``scan_in[i]``
before shift edge ``k`` appears on ``scan_out[i]`` after edge ``k + L - 1``,
where ``L`` is the chain's length, so the longest chain unloads in 642 shift cycles (6.42 us at 100 MHz). ASAP7's scan flop has
only an inverted output, and each flop takes its scan input from the inverted
output of the one before it. A chain therefore inverts once per flop, and the
buffers and inverter pairs that the flow puts on a chain keep its polarity. A
chain of even length passes its bits unchanged and a chain of odd length
inverts them. The scan-flush check traces each chain in the final netlist,
counts its inversions, shifts random bits through all eight chains and
expects each ``scan_out`` to follow that count.

The order of the flops within each chain follows the layout and may change
between runs, while the lengths and clocks stay. The tester takes the order
from the netlist view of the same run, tracing each chain back from its
``scan_out``. Only shift is checked in this project, and the hand-off holds
no capture patterns.

Vt mix and leakage
------------------

Flops and clock buffers are RVT. After routing, Vt recovery moves cells with
slack to a slower Vt on the routed database. The specification's limits are
SLVT at most 28% and RVT at least 35% of cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - SLVT, LVT, RVT share of 25,938 standard cells, before recovery
     - 11.2%, 18.0%, 70.8%
     - r24
   * - SLVT, LVT, RVT share after recovery
     - 2.8%, 13.0%, 84.2%
     - r24
   * - Standard-cell leakage at TT, 25 C, before and after recovery
     - 27.2 uW and 10.7 uW
     - r24

The layout closes at 1000 MHz with recovery's margin of 40 ps of setup at SS
kept in the flow's timer, so the 937.5 MHz grade has the same cells and
66.7 ps more margin. The 660 spare cells are RVT and count in the shares.
Taps, end caps, fillers, decaps and macros are not counted. The whole block's
leakage at TT, macros included, was 1.05 mW in run r24 and is part of the
power above.

Releases
--------

Release 1.2 was made as a functional ECO on release 1.1's routed database,
and added 21 registers and 36 gates in the ring fence without moving a cell of
1.1. None of it could have been metal-only, because 1.1 carried no spare
cells. Release 1.3 takes 1.2's corrected RTL into the main flow and is a new
layout at the 1000 MHz grade, with release 1.1's outline, pins and fences and
with spare cells for the next late fix. Its cells therefore stand elsewhere
than 1.2's, while a top built around 1.2's views keeps its floorplan.

Release 1.4 is a metal-only fix on release 1.3's routed layout. It adds the
``STATUS`` register, with a sticky saturation flag for each lane, and the
layout revision in ``INFO`` bits 19:16, which reads 1 (Limber-SKE interface,
section Address map). The new logic is made of spare cells, and every cell
of 1.3, fill included, stays where it is. The outline, pins, abstract and
clock tree are those of 1.3, so a top built around 1.3's views keeps its
floorplan. The netlist, GDS, timing models and parasitics change with the
new wires, and 1.4's views replace 1.3's.

Release 1.5 is a base-layer revision. Its function is that of release 1.4,
with the saturation status now part of the RTL, and the layout revision reads
2. The block is laid out again with new spare cells and a clock tree that
meets its plan, so every view changes, and the clock arrives about 55 ps
earlier at the registers (see Clocks), while the outline and pins stay those
of release 1.1.

Release 1.6 adds the compact layout of release 1.5's design for a smaller
slot. Only the released layout meets the requirements' outline (die 19,740 to
19,961 um2 at 54% starting utilization), and its final DEF still equals
release 1.5's checksum. The compact outline, 16,954 um2 at 64%, is our own
figure. The compact layout is signed off at both grades with configurations
of its own (``skew_engine_compact``, ``skew_engine_compact_1000``), whose
limits are release 1.5's but for the outline.

Each earlier release is rebuilt from its own commit by ``make
release-rebuild RELEASE=N``. The target clones the commit, runs ``make
final`` at eight threads in a clean environment and checks the final stage's
DEF against the sha256 in ``flow/releases.tsv``. The sign-off of an earlier
release is not repeated against the later lock.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Final stage
   * - 1.0
     - 37475ca
     - ``13_vt``
   * - 1.1
     - 5a90ede
     - ``13_vt``
   * - 1.2
     - 4c163b3
     - ``14_reset_eco``
   * - 1.3
     - dff5080
     - ``13_vt``
   * - 1.4
     - 84fa5f5
     - ``14_status``
   * - 1.5
     - 03c732e
     - ``13_vt``

Metal-only fixes with the spare cells
-------------------------------------

The block carries clusters of spare cells in every fence, each with one scan
flop on its clock's tree, nine gates and a high and a low tie (Limber-SKE
specification, section Spare cells). Release 1.5 uses none of them. A late
fix that fits into them can be made in metal alone: every cell of the
released layout, fill included, stays where it is, and only wires and vias
change. The block's GDS base layers, its ports, pins and outline and its
clock tree are then those of the release, and a top built around the block
keeps its floorplan. Release 1.4 was made in this way (see `Release 1.4`_).

Pick the cluster nearest the logic to be changed, in the same fence, and
for a flop the cluster whose flop is on the right clock. A flop that
registers a tight path also needs a clock that arrives late enough, so the
nearest flop is not always the one to take. ``make spare-check`` prints the
clusters by fence, and every spare is named ``spare_FENCE_CLUSTER_KIND`` (for
example ``spare_lane0_3_buf``), with its tie nets ``spare_FENCE_CLUSTER_hi``
and ``_lo``. The XOR2 spares are best left alone (Limber-SKE specification,
section Spare cells). A change of the layout revision alone needs no spare
(see `Layout revision`_).

Metal-fix stage
^^^^^^^^^^^^^^^

A fix is a gate list, in which each line joins one pin of a cell to a net,
applied to a copy of the released final stage::

  make metal-fix METAL_FIX_GATES=LIST

The stage works in ``build/metal_fix/14_metal/`` unless ``METAL_FIX_STAGE``
names another, starts from ``13_vt`` unless ``METAL_FIX_BASE`` names
another, and leaves the base stage as it is. By default it holds every net
that the list does not touch, so that the router routes the touched nets
alone, and it stops if any other net's wiring changed. It also stops on a
bad list, on a touched net without one driver and on any cell added,
removed, resized or moved. No placement, fill or repair step runs. The
steps and stops are given in the Limber-SKE specification, section Metal-only
fixes, and ``make metal-fix-test`` shows that eight bad inputs each stop the
stage.

A spare flop needs no clock wiring, because its clock pin already hangs on a
leaf of its clock's tree. Its scan connection is made as the specification
describes, by rewiring one link of a nearby chain of its clock whose next flop
is clocked no later than the spare.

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
whole at both grades, with these items added to each grade's configuration,
as release 1.4's configurations did.

``base_layers`` holds every cell and fill cell in its place, which is what
makes the change metal-only, and ``clock_tree`` holds the tree's cells, places
and sinks. No ``except`` entry is needed, because nothing under these keeps
changes when pins are only rewired, and an ``except`` name that matches no
change fails the check. ``except = ["spare*"]`` is only of use together with
``netlist``, where it excuses the spares' own pins. The cells whose inputs a
fix moves onto a spare's output still show as changed, so ``netlist`` cannot
be kept for a functional fix. A trial on release 1.3's layout (run r17)
showed both: with ``except = ["spare*"]`` added ``frozen`` failed on the
unmatched name, and with ``netlist`` kept it reported the moved input as a
change.

Release 1.4
^^^^^^^^^^^

Release 1.4's change was the gate list ``eco/status_gates.tsv`` of its own
commit (Limber-SKE specification, section Saturation status ECO). Stage
``14_status`` applied it to release 1.3's ``13_vt``, after checking that DEF
against release 1.3's sha256. It connected 81 spare cells, moved 22 input
pins of existing cells onto the spares' outputs and removed the wires of the
touched nets, which the router then routed again together with about 150
untouched neighbours. ``INFO`` bit 16 was raised through a spare OAI21 with
one input on a tie of its cluster.

The fix was checked on the netlist as connected before routing, by
simulating the gate list with random inputs against the next-state rules of
the patched RTL and by sign-off's ``frozen``, ``equiv`` and ``rtl`` checks
(7 of 7, 6 of 6 with 4,899 of 4,899 registers paired and proved, and 7 of
7). The whole sign-off of the routed layout at both grades followed, with the
project's own checks, in runs r19 and r20. Release 1.5 takes the fix's RTL, model and benches into the design,
and the fix's configurations, patches and lists have left the repository
(see Releases).

Layout revision
^^^^^^^^^^^^^^^

Every later metal fix sets a new layout revision in ``INFO`` bits 19:16, so
that software can tell a fixed layout from its base. Release 1.5 and both
layouts of release 1.6 read 2, and the chip knows which layout it carries.
The fixes of each layout take revisions from its own range, 9 to 15 for the
released layout and 3 to 8 for the compact one, and ``make revision-check``
fails a revision outside the layout's range. The revision is held on two tie cells, and each bit is one load pin on one of
their nets (Limber-SKE specification, section Layout revision), so a new
value is set by moving pins, with no spare.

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
N = 13 and is not released (Limber-SKE specification, section Revision
trial).

After the fix
^^^^^^^^^^^^^

* The equivalence and RTL checks compare against the changed RTL, and the
  bench runs on it. Release 1.4 kept its changed RTL, model and benches as
  patched copies, so that the flow still built the base layout from the
  released RTL.
* Every used spare is added to ``flow/used_spares.txt`` with its use, in the
  same change as the fix (Limber-SKE specification, section Used spares).
  Used spares keep their names, and the rules are not waived. The spare check
  fails a used spare that is not listed, because its inputs are no longer on
  ties and its output is no longer open, and it fails a listed spare that the
  fix does not use.
* Every used flop joins a chain of its own clock, which grows by one flop and
  one inversion. The scan trace and the floorplan check fail a listed flop
  on no chain or on a chain of the other clock, and a spare flop on a chain
  that is not listed. The shift bench takes the new length from the trace.
* Every used flop is given with the RTL register that it holds, so that the
  equivalence check pairs the two by name, as release 1.4's list did.
* The layout revision is raised (see `Layout revision`_).
