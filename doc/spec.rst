Limber-SKE specification
========================

Limber-SKE applies every fill from the order gateway to the contracts named in
the fill's hedge row and sends one requote record for each updated contract to
the quote engine. It also carries the feed decoder's market-data bus through
two register stages on its way east. The block is one flat level,
``skew_engine``, on ASAP7. The core clock runs at 937.5 MHz and the
configuration ring at 125 MHz, asynchronous to the core. The ports, ring
frames, address map and reset behaviour seen from outside are given in the
Limber-SKE interface, and this note does not repeat them.

Design and data flow
--------------------

Data flows west to east. Fills enter on the west edge and wait in a 16-entry
FIFO. Dispatch takes at most one fill every four cycles and loads it into a
broadcast register in every lane. Each lane owns 64 contracts, reads the fill's
row from its own row store and runs the row's entries against its own
inventory bank, one entry a cycle. Every entry gives one record, and the
records leave on the east edge from output registers in the east strip. The
market-data bus runs the full width of the block beside them, with stage 1 at
the west edge and stage 2 at the east edge. Configuration enters from the ring
at the middle of the north edge, crosses into the core through two small
asynchronous FIFOs and is carried out by the configuration unit between
dispatches.

The number of lanes is the parameter ``LANES``, planned at 4 and allowed to be
3. The contract universe follows it at 64 contracts a lane.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 8 72

   * - Unit
     - Clock
     - Contents
   * - ``fill_fifo``
     - core
     - 16 entries of 32 bits in flops, fall-through head, registered ``fill_ready``
   * - ``dispatch``
     - core
     - pop decision, broadcast of key, quantity and staged limit to every lane
   * - ``lane`` (``LANES`` copies)
     - core
     - broadcast register, row store, entry sequencer, quantity-by-ratio
       multiplier, accumulator with forwarding, inventory bank, rounding, gain
       multiplier, tick rounding and clamp, record register
   * - ``requote_out``
     - core
     - record output registers in the east strip
   * - ``md_pipe``
     - core
     - market-data stage 1 in the west strip and stage 2 in the east strip
   * - ``ring_node``
     - ring
     - ring input and output registers, alignment, consumption, forwarding,
       response insertion, queue of outstanding commands
   * - ``config_cdc``
     - both
     - command FIFO (ring to core) and response FIFO (core to ring), clearing
       handshake
   * - ``config_unit``
     - core
     - runs one command at a time, holds dispatch for memory accesses, holds
       the staged ``LIMIT``
   * - wrappers
     -
     - ``sram_row_store``, ``sram_inventory``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 18 16 44

   * - Macro
     - Use
     - Size (um)
     - Ports
   * - ``fakeram_256x128``
     - row store, one a lane
     - 16.72 x 84.0
     - one port, no write mask, all pins on one long edge (M4)
   * - ``fakeregfile_64x64``
     - inventory bank, one a lane
     - 8.36 x 28.0
     - one read and one write port with separate clock pins, bit write mask,
       all pins on one long edge (M4)

Both are the platform's abstract macros. Each has one typical Liberty view and
no GDS, so we time them with a 10% derate and mark every figure that rests on
these views as an estimate. Their read data appear 218 ps after the clock, and
setup and hold at their inputs are 50 ps (estimates). They obstruct M1 to M4.
We use our own simulation models of both macros, because the kit's model of
the register file has the wrong ports. Our models corrupt a read that meets a
write to the same address at the same edge, so that a missing forward fails
the testbench.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Value
     - Format
     - Bits
   * - Fill quantity
     - signed integer
     - 24
   * - Hedge ratio
     - signed Q2.16
     - 18
   * - Quantity times ratio
     - signed Q26.16, exact
     - 42
   * - Inventory
     - signed Q32.16, saturating sum
     - 48
   * - Rounded inventory
     - signed integer, saturated
     - 24
   * - Gain
     - signed Q1.15
     - 16
   * - Rounded inventory times gain
     - signed Q25.15, exact
     - 40
   * - Skew
     - signed ticks, clamped to the limit
     - 8
   * - Record inventory
     - signed integer, saturated
     - 16

The rounding, saturation and clamp between these values are defined in the
Limber-SKE interface, section Per-entry arithmetic, and the reference model
follows that section bit for bit. Inside the memories the words are laid out
as follows.

- Row ``K`` of lane ``l`` holds slot ``s`` in bits ``32*s+31`` to ``32*s``, in
  the entry format of the Limber-SKE interface, section Hedge rows. It holds the
  entries of contract ``K``'s hedge row whose targets lie in lane ``l``, so a
  hedge row of up to 16 targets fits in four lanes.
- Word ``c`` of a lane's bank holds the gain in bits 63:48 and the inventory in
  bits 47:0. The lane writes with the mask on bits 47:0 only, so the gain is
  written by the configuration unit alone.

Lane pipeline
-------------

Every dispatched fill is broadcast to all lanes. A lane reads its row once and
then issues the row's entries on consecutive cycles, so at one fill every four
cycles each entry stage is busy in every cycle. This is why dispatch waits
three edges after each pop. Edges are counted from the edge that accepts the
fill (E0), and ``n`` is the edge at which an entry issues.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Registered at the edge
     - Work in the cycle before it
   * - E0
     - FIFO entry
     - port to FIFO
   * - E1
     - broadcast register in every lane (key, quantity, limit, valid)
     - FIFO head, dispatch decision, wire to every lane
   * - E2
     - row store address, inside the macro
     - key to the row store's address pins
   * - E3
     - ``row_q`` (four entries, valid ones first), quantity, limit
     - row store read (218 ps, estimate), compaction
   * - ``n`` = E4 to E7
     - bank read address inside the macro, multiplier stage 1
     - entry select from ``row_q``
   * - ``n+1``
     - ``rd_q`` (64 bits, forwarded), product
     - bank read and forward select, multiplier stage 2
   * - ``n+2``
     - ``acc_q``
     - forward from ``acc_q``, 48-bit add, saturation
   * - ``n+3``
     - bank write of ``acc_q`` inside the macro, ``rnd_q``
     - rounding to 24 bits
   * - ``n+4``, ``n+5``
     - gain product, two stages
     - gain multiplier
   * - ``n+6``
     - ``rec_q``
     - tick rounding, clamp, 16-bit inventory
   * - ``n+7``
     - requote output register in the east strip
     - wire to the east strip

The quote engine captures the record of entry ``n`` at edge ``n+8``. The first
entry issues at E4, so the first record is captured at E12 against the bound of
13, and the last at E15 against 16. The one spare cycle is kept for the broadcast
wire or the wire to the east strip, should either need a register stage.

Entry order
^^^^^^^^^^^

Between the row store's read data and ``row_q`` the four slots are compacted,
so that the valid entries come first in slot order. The lane issues them on
consecutive edges from E4, and the edges left over issue nothing. Without the
compaction a row whose only valid entry sits in slot 3 would issue at E7 and
give its record at E15, against the bound of 13 (design review R6). Several
entries may name the same target, and each one adds.

Forwarding
^^^^^^^^^^

Entry ``n`` presents its read address to the bank at edge ``n``, and entry
``m`` writes at edge ``m+3``. A write is seen only by reads at later edges, and
a read at the same edge as a write to its address is corrupt in every bit. The
bank therefore holds every entry up to ``n-4`` when entry ``n`` reads it, and
the three entries after that must be forwarded.

- Entry ``n-1`` with the same target has its sum in ``acc_q`` during entry
  ``n``'s add. The adder takes ``acc_q`` instead of ``rd_q``.
- Entry ``n-2`` has its sum registered in ``acc_q`` at edge ``n``, so ``rd_q``
  takes ``acc_q`` at edge ``n+1``.
- Entry ``n-3`` registered its sum in ``acc_q`` at edge ``n-1`` and writes it
  at edge ``n``, the edge of entry ``n``'s read. A copy of ``acc_q`` delayed by
  one edge holds it, and ``rd_q`` takes that copy.

Each forward applies only when the earlier entry has the same target. The
nearest earlier entry wins, so ``rd_q`` takes ``acc_q`` over the delayed
copy over the bank, and the add stage takes ``acc_q`` over ``rd_q``. Both
``acc_q`` and its copy carry the gain beside the inventory, and every forward
moves all 64 bits, because the colliding read of the ``n-3`` case corrupts the
gain as well (design review R1).

Distances are counted in edges. Entries of two fills follow each other without
a gap only when the earlier fill had four valid entries in the lane. Every
compare is qualified by the valid bit of the stage that it looks at, so a
bubble never forwards. The compares of entry ``n``'s target against the
targets in flight are made one stage early and registered. The loop from
``acc_q`` through a 2:1 select, the 48-bit adder and the saturation back to
``acc_q`` is then the block's only single-cycle loop. A configuration access
to the bank happens only with the lanes drained, so no forward ever crosses
one.

Limit
^^^^^

The clamp limit is part of the broadcast register. It moves with the fill into
``row_q`` and with each entry down to the clamp stage, so every record of a
fill uses the limit that was staged when the fill was dispatched. A new limit
applies from the next dispatched fill (design review R15).

Configuration
-------------

The configuration path has three parts: the ring node on ``ring_clk``, the two
crossing FIFOs, and the configuration unit on ``core_clk``. The frame format,
the status codes and the address map are those of the Limber-SKE interface,
sections Configuration ring and Address map.

Ring node
^^^^^^^^^

The node has an input register and an output register, so a word taken in at
edge ``k`` leaves after edge ``k+1``. What it loads into the output register
depends on the word in its input register and on the next slot, which it sees
one slot ahead at the ``ring_in`` port. This look-ahead is combinational from
the port, which the 4 ns input budget of an 8 ns period allows.

.. list-table:: Ring node registers
   :header-rows: 1
   :widths: 28 14 58

   * - Register
     - Bits
     - Contents
   * - Input register
     - 33
     - word and valid from ``ring_in``
   * - Output register
     - 33
     - word and valid to ``ring_out``
   * - Phase
     - 2
     - unaligned, header next or data next
   * - Outstanding queue
     - 4 x 30
     - ``write``, ``node``, ``tag`` and ``addr`` of each accepted command in
       arrival order, and a mark for a ``RESET`` answer
   * - Reject register
     - 31
     - header fields and status of a ``BUSY`` or ``RESET`` answer
   * - Core reset view
     - 2
     - ``core_rst_n`` through two ``ring_clk`` flops

The node handles each slot by these rules.

- After a ring reset the node is unaligned. It sends idle words and consumes
  nothing until its input shows an idle slot, and the next valid word is then
  a header (design review R12).
- A header whose next slot is idle is dropped and an idle word is sent in its
  place, whether or not it was addressed to this node.
- Response frames, and command frames for other nodes, are forwarded
  unchanged.
- A command frame whose ``node`` field equals ``RING_NODE`` is consumed. If the
  node's view of the core reset is high, or its side of the crossing is still
  clearing, the command is answered ``RESET``. If four commands are
  outstanding it is answered ``BUSY``. Otherwise its header fields enter the
  queue and, at the data slot, ``write``, ``addr`` and the data word enter the
  command FIFO.
- A free slot is an idle slot or either slot of a consumed command. A response
  is sent when the input register holds a free slot and the look-ahead shows
  that the next slot is free too, so a response never splits a frame (design
  review R2).
- A ``BUSY`` or ``RESET`` answer goes out in the two slots of the command that
  it answers. The reject register holds it only for the cycle between those
  two slots, so one register is enough, and such an answer overtakes any
  response that waits in the queue.
- The queue head is answered in the next free pair once its answer is known.
  That is the status and data at the head of the response FIFO, or ``RESET``
  and 0 when the entry is marked.

Every response header is built from its queue entry or from the reject
register, so every answer, errors included, carries its command's ``tag`` and
``addr`` (design review R14). When the node's view of the core reset rises,
every entry in the queue is marked, and the marked entries are answered in
order without waiting for the core. The queue is kept through a core reset and
emptied by a ring reset, which drops the outstanding commands without a
response.

The command FIFO has as many entries as the queue, so it can always take the
command of an accepted frame. This needs the ring side to see a popped entry
free no later than it sees the response to that command. The configuration
unit therefore pushes a response at least two core cycles after it pops the
command, which is more than the one-period bound on skew between the two
pointer crossings.

Crossing FIFOs
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 30 26

   * - FIFO
     - Direction
     - Entries
     - Entry
     - Data registers clocked by
   * - Command
     - ring to core
     - 4
     - ``write``, ``addr``, data (47 bits)
     - ``ring_clk``
   * - Response
     - core to ring
     - 4
     - status, data (34 bits)
     - ``core_clk``

Each FIFO has Gray-coded pointers of three bits, and each side sees the other
side's pointer through two flops of its own clock. The reading side selects an
entry with a mux that is qualified by its synchronized copy of the write
pointer, so the data registers need no synchronizer.

Clearing handshake
^^^^^^^^^^^^^^^^^^

A reset of either domain clears both sides of both FIFOs. The two sides see a
reset at different times, so they clear by handshake (design review R4).

- Each reset input reaches both domains raw, through a two-flop synchronizer in
  each. A side moves its pointers only after its own synchronizer has seen a
  reset, so the other side learns of that reset no later than it can see the
  pointers move.
- From the first edge at which a side sees either reset, its flags are held
  safe (read side empty, write side full) and its pointers are held at zero.
- The ring side clears while it sees either reset and for one edge after. Its
  clearing flag is a register, sent to the core through a two-flop
  synchronizer.
- The core side clears while it sees either reset, and after that until it
  has seen the ring side's clearing flag high and then low. The ring side's
  flag falls no earlier than 16 ns after the reset input rises,
  while the core side's view of the reset ends within 3.2 ns, so the core side
  always sees the flag high before it falls.
- While the core side clears, the configuration unit abandons its command and
  pushes no response. The core side therefore reports clear only after the
  unit is idle, so no response to a command from before a ring reset can reach
  a ring node that has forgotten that command (design review R13).

Both sides leave clearing with zero pointers and see each other's zeros. A
core reset shorter than its minimum could be missed by the ring domain, and
the core side would then never leave clearing, which is one reason for the
minimum length below.

Configuration unit
^^^^^^^^^^^^^^^^^^

The unit registers the command at the head of the command FIFO, carries it
out and pushes one response. It takes one command at a time, in arrival order.

.. list-table::
   :header-rows: 1
   :widths: 26 14 36 24

   * - Command
     - Dispatch
     - Access
     - Response data
   * - Hedge entry read
     - held, drained
     - row read, slot select
     - the entry
   * - Hedge entry write
     - held, drained
     - row read, slot merge, row write
     - the written data
   * - ``INV_LO``, ``INV_HI``, ``GAIN`` read
     - held, drained
     - bank read
     - the field, as the address map gives it
   * - ``INV_LO``, ``INV_HI``, ``GAIN`` write
     - held, drained
     - bank write with the mask on bits 31:0, 47:32 or 63:48
     - the written data
   * - ``LIMIT`` write
     - not held
     - staged register
     - the written data
   * - ``LIMIT`` or ``INFO`` read
     - not held
     - register
     - the value
   * - Unmapped address, lane at or above ``LANES``, write to ``INFO``
     - not held
     - none
     - 0, status ``ADDRESS``

A memory access holds dispatch and waits until dispatch is idle and no lane is
busy. A lane is busy from the load of its broadcast register until the bank
write of its fill's last entry, which is at most edge E10 of the last fill
dispatched. The unit then takes the memories' ports through the wrappers, so
the access falls between two dispatches and every fill sees the memories
wholly before or wholly after it. Records of fills dispatched before the
access may still leave after its response. A memory command costs about four
dispatch slots, which is acceptable because rows and gains are loaded between
sessions.

The row store has no write mask, so a hedge entry write reads the whole row,
replaces one slot and writes the row back. The three steps run with dispatch
held, so no fill sees a half-written row, and a command abandoned between the
read and the write leaves the row as it was. We chose it over staging whole
rows because the address map writes one slot a command, and the
read-modify-write needs no staging register and costs one extra cycle.

A ``LIMIT`` write is staged at once without holding dispatch, and dispatch
copies the staged value into every broadcast (design review R7). The staged
value is reset to 0 by the core reset and kept through a ring reset and
through the clearing of the crossing.

Keys without a lane
^^^^^^^^^^^^^^^^^^^

At ``LANES = 3`` the keys 192 to 255 have no lane. A fill with such a key is
accepted and dispatched, and it takes its four-cycle dispatch slot, but no
broadcast register is loaded, so it gives no record and changes no inventory.
Rows 192 to 255 of lanes 0 to 2 can be written and read over the ring but are
never used. Every address in lane 3 is answered ``ADDRESS``, ``rq_valid`` and
``rq_data`` shrink to 3 and 96 bits, and ``INFO`` reports 3.

Clocks, resets, gating and scan
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Registers
   * - ``core_clk``
     - 1.06667 ns
     - 10 ns
     - all except the ring node and the ring side of both FIFOs
   * - ``ring_clk``
     - 8 ns
     - 10 ns
     - ring node, ring side of both FIFOs

The two clocks are asynchronous and there are no clock muxes or dividers.
Every crossing is a Gray pointer bit, a clearing flag or a reset into a
two-flop synchronizer, or FIFO data read through a mux that a synchronized
pointer qualifies. Each crossing path is bounded by a maximum delay of one core
period, measured without clock latency, and has no hold check.

Resets
^^^^^^

Both resets are asynchronous active-low inputs. Each enters every domain that
it acts on through a two-flop synchronizer of that domain and then acts
synchronously, so every register can be a plain scan flop (ASAP7 has no scan
flop with an asynchronous reset). There are four synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Synchronized reset
     - Clock
     - Acts on
   * - core reset
     - ``core_clk``
     - every core register with a reset value, including ``LIMIT`` and the core
       side of the crossing
   * - ring reset
     - ``ring_clk``
     - the ring node, including its queue, and the ring side of the crossing
   * - ring reset in the core
     - ``core_clk``
     - the core side of the crossing, and through it the configuration unit's
       command
   * - core reset in the ring
     - ``ring_clk``
     - the ring side of the crossing and the ring node's view of the core
       reset

The ring node's view of the core reset starts two or three ring edges after
``core_rst_n`` falls and ends two or three ring edges after it rises, and the
ring side of the crossing clears for one edge more. The testbench needs this
window, because a command that arrives inside it is answered ``RESET`` even
where the core itself has already left reset.

The table gives what each reset alone does to the work in flight. The outcome
at the ports is in the Limber-SKE interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - In flight
     - Core reset alone
     - Ring reset alone
   * - Fills in the FIFO and the lanes
     - lost, and a lost fill may have written some of its targets
     - unaffected
   * - Records and market data
     - valid flops cleared, inputs ignored during the reset
     - unaffected
   * - Command in the configuration unit
     - lost with the unit
     - abandoned, no response
   * - Commands in the command FIFO
     - cleared, answered ``RESET`` from the queue
     - cleared, no response
   * - Responses in the response FIFO
     - cleared, answered ``RESET`` from the queue instead
     - cleared, never sent
   * - Outstanding queue
     - kept, every entry answered ``RESET`` in order
     - emptied
   * - Commands arriving
     - answered ``RESET`` in their own slots
     - dropped, then none taken until an idle slot
   * - ``LIMIT``, rows, inventories, gains
     - ``LIMIT`` to 0, memories kept
     - all kept

Each reset must be held low for at least four ring cycles (32 ns) with both
clocks running. The length follows from the synchronizers and the clearing
handshake.

- A synchronizer's first flop may go metastable at the edge nearest a change.
  A low level is sampled cleanly by at least one ring edge only if it lasts two
  ring periods (16 ns). Below that the ring domain could miss a core reset,
  and the core side of the crossing would wait for the ring side's clearing
  flag for ever.
- We also want the ring node to see every core reset at a ring edge at which
  the core is still in reset, so that the window of ``RESET`` answers always
  overlaps the core's own reset. The ring domain's view starts up to three
  ring edges (24 ns) after the input falls, while the core domain's own reset
  ends two or three core edges (2.1 to 3.2 ns) after the input rises. The
  input must then stay low for 24 + 8 - 2.1 ns, about 30 ns.
- The clearing handshake adds no length of its own. Its last step waits for
  the ring side's flag to fall after the reset has ended.

Four ring cycles cover both conditions. The core domain is then in reset for
about 30 core cycles, which clears every pipeline of the core, since each
register with a reset value takes it at the first edge.

Clock gating
^^^^^^^^^^^^

Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Gated group
     - Enable
   * - Each FIFO entry
     - its write
   * - Each lane stage's data registers, ``row_q``
     - that stage's valid or load
   * - Market-data stage 1 data
     - ``md_in_valid``
   * - Market-data stage 2 data
     - stage 1's valid
   * - Requote output data
     - the lane's record valid
   * - Configuration registers
     - their load, or the reset for ``LIMIT``

Valid flops are never gated. A gated group with a reset value has the reset in
its enable, or the reset would never reach it. Stage 2 of the market data is
gated by stage 1's valid and not by the input valid, which would hold a stale
word (design review R5).

Scan
^^^^

Scan uses plain flops with a mux in front, swapped in after the floorplan and
stitched in placement order after global placement. There are eight chains,
seven in the core domain and one in the ring domain. No chain crosses a domain
or ends on a synchronizer's first flop. The RTL declares ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]``, with the outputs tied low until the
chains are stitched.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Chains
     - Clock
     - Length (estimate)
   * - 0 to 6
     - ``core_clk``
     - about 740 flops each, the core's flops shared out evenly
   * - 7
     - ``ring_clk``
     - about 450 flops (ring node, command FIFO data, ring-side pointers)

Protocol models
---------------

The ring message model covers the ring node, the crossing FIFOs, the
configuration unit and both resets, slot by slot. The lane pipeline model
covers the entry stages, the forwarding and the bank's read and write edges,
cycle by cycle.

Floorplan
---------

Outline
^^^^^^^

The outline is a rectangle twice as wide east to west as it is tall, at 54%
starting utilization, and it is fixed at RTL freeze. Until the first full-size
synthesis it rests on our own count.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Estimate
   * - Flops, with scan
     - about 5,600
   * - Standard cells
     - about 27,000 cells, 5,500 um2
   * - Macros
     - 4 x 1,404.5 + 4 x 234.1 = 6,554 um2
   * - Core area at 54%
     - (5,500 + 6,554) / 0.54 = 22,320 um2
   * - Core, W = 2H, on the 0.27 um row and 0.054 um site grid
     - 211.68 x 105.84 um (392 rows), 53.8%
   * - Die, with 2.16 um margins east and west and 1.08 um north and south
     - 216.00 x 108.00 um

**Placeholder.** The cell count, the choice of ``LANES`` and the final outline
are set by the first full-size synthesis with scan.

The rule for ``LANES`` is 4 if four lanes come to 50,000 placed cells or
fewer, which the estimate above does by far. The outline then follows from the
synthesized area at 54%, and every width, density and track count below is
derived again from the new height. At 50,000 cells the core would be near
248 x 124 um, where a row store, a bank and their halos (114 um) would fit
one above the other in a column.

Strips and columns
^^^^^^^^^^^^^^^^^^

The core is cut into a west strip, one column a lane and an east strip, in the
order of the data flow. Every macro has a halo of 1.08 um (four rows, 20
sites). The flow's tap insertion leaves rows shorter than 14 um beside a macro
without taps, so each strip is 14.04 um wide, the narrowest width that gives
its rows beside lane 0's row store and lane 3's bank their taps.

.. list-table::
   :header-rows: 1
   :widths: 18 24 14 44

   * - Region
     - x (um)
     - Width (um)
     - Contents
   * - West strip
     - 0 to 14.04
     - 14.04
     - fill FIFO, dispatch, market-data stage 1 (about 400 um2, 27%)
   * - Lane ``l`` column
     - 14.04 + 45.9 ``l`` to 59.94 + 45.9 ``l``
     - 45.9
     - row store, bank, lane logic (about 1,140 um2 on 2,946 um2 of rows, 39%)
   * - East strip
     - 197.64 to 211.68
     - 14.04
     - requote output registers, market-data stage 2 (about 190 um2, 13%)

The column width is (211.68 - 2 x 14.04) / 4 = 45.9 um. Lane areas are
estimates from our count. The ring node, the crossing FIFOs and the
configuration unit (about 500 um2) sit at the middle of the north edge, in the
20.8 um between lane 2's row store and the core edge, and spread into the lane
logic of lanes 1 and 2. The strips and the configuration area are placement
regions for their registers, not fences.

Macros
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Macro
     - Place in lane ``l``'s column
     - Orientation
     - Pin edge
   * - Row store
     - flush on the south core edge, 1.08 um inside the column's west side
       (x = 15.12 + 45.9 ``l``)
     - MY
     - east, facing the lane logic
   * - Bank
     - flush on the north core edge, 1.08 um inside the column's east side
       (x = 50.50 + 45.9 ``l``)
     - R0
     - west, facing the accumulator

The lane logic lies between its two macros. In rows 76.8 to 85.1 um, where
both macros are present, it still has 16.5 um of row. The bank is 28 um tall
and the row store 84 um, so they cannot share a column of a 106 um core.

Where two columns meet, the bank of the western lane (y from 77.8 um) and the
row store of the eastern lane (y up to 84 um) overlap in height with only
their halos between them. Each of the three inner column boundaries is
therefore closed to M1 to M4 from the south edge to the north edge, and every
net that crosses one runs on M6.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 48 10 14 18

   * - Edge
     - Ports and layers
     - Pins
     - Span (um)
     - Density (pins per um)
   * - West
     - ``md_in_*`` on M6 over the whole edge, ``fill_*`` on M4 near the FIFO
     - 323
     - 105.8
     - 3.05
   * - East
     - ``md_out_*`` on M6 over the whole edge, ``rq_*`` on M4
     - 421
     - 105.8
     - 3.98
   * - North
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n`` on M5 and M7,
       over lane 2's row store
     - 68
     - 16.7
     - 4.07
   * - South
     - ``core_clk`` and ``core_rst_n`` on M5 at about x = 104 um, ``scan_*``
       on M5 in the logic gaps
     - 19
     -
     -

The track supply is 20.8 per um on M4 and M5 and 15.6 per um on M6, so no
edge uses more than a quarter of it. Bit ``i`` of ``md_in_data`` and bit ``i``
of ``md_out_data`` sit on the same M6 track, so that the bus runs straight
across. The middle of the south edge (x = 105.84 um) is a column boundary with
lane 2's row store just east of it, so the core clock and reset pins go into
lane 1's logic gap just west of it (design review R11). At ``LANES = 3`` the
east edge has 388 pins.

Routing across the macros
^^^^^^^^^^^^^^^^^^^^^^^^^

M6 has 1,654 tracks over the core height. The M6 straps of the power grid
take about 12 tracks in every 4.32 um, which leaves about 1,360. The table
counts the wires that cross each inner column boundary. The configuration
buses are taken at the widths after synthesis merges equal drivers (190 wires
out to a lane and 193 back from it).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Wires
     - Lanes 0 and 1
     - Lanes 1 and 2
     - Lanes 2 and 3
   * - Market data
     - 289
     - 289
     - 289
   * - Broadcast (key, quantity, limit, load)
     - 40
     - 40
     - 40
   * - Records heading east
     - 33
     - 66
     - 99
   * - Configuration buses
     - 383
     - 576
     - 383
   * - Total
     - 745 (55%)
     - 971 (71%)
     - 811 (60%)

The data path alone takes at most 428 tracks (31%). The boundary between lanes
1 and 2 is the tightest cut of the block, because the configuration unit sits
just east of it and the read data of lanes 0 and 1 cross it at full width. The
first routed run checks this cut. If it overflows, we narrow the configuration
read data to one 32-bit word a lane, which brings the cut to about 650 (48%).

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 46 16 24

   * - Layer
     - Use
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails along every row
     - 0.018
     - one row
   * - M5
     - straps, and the macro grid over each macro, on vias to its M4 rails
     - 0.12
     - 2.16
   * - M6
     - straps
     - 0.288
     - 4.32
   * - M7
     - straps, one pair centred over each bank
     - 0.288
     - 8.64
   * - M8
     - straps
     - 1.0
     - 5.4
   * - M9
     - straps and supply pins, one pair centred over each bank
     - 1.0
     - 10.8

Signals stay on M1 to M7, and M8 and M9 carry power only. The straps take
about 18% of the M5 and M6 tracks and 9% of M7.

IR drop
^^^^^^^

The specification's limit is a static drop of 3% a rail, 21 mV of the 0.7 V
supply, with the grid fed at its M9 pins. The block's current at full load is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - Power (mW)
     - Current at 0.7 V (mA)
   * - Row store, Liberty 2.65 plus 1.35 from the limits, each
     - 4.0 (estimate)
     - 5.7
   * - Bank, Liberty only, each
     - 5.2 (estimate)
     - 7.4
   * - Standard cells
     - about 15 (estimate)
     - 21
   * - Block, four lanes
     - about 52
     - 74

The macros' Liberty already charges 1.345 pJ on each edge of every clock pin,
plus leakage, so the limits add only what the row store lacks of the
specification's 4 mW and nothing to the bank (design review R8). A bank draws
7.4 mA through 234 um2, which is 31.7 uA/um2, about ten times the block's
average of 3.3 uA/um2 and eight times a row store's. The banks are therefore
the worst spots of the grid, and the M7 and M9 pairs over each bank give its
current a direct stack down to the macro grid. The drop along that stack,
taking the platform's resistances and no help from the neighbouring straps, is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step on VDD at a bank
     - Assumed
     - Drop (mV)
   * - Vias from the macro grid to the bank's 19 M4 rails
     - 76 cuts
     - 1.2
   * - M5 macro straps between M6 straps
     - 4 straps
     - 0.6
   * - Vias M5 to M6
     - 52 cuts
     - 1.7
   * - M6 straps to the M7 pair
     - 4.2 um each side
     - 1.6
   * - Vias M6 to M7
     - 26 cuts
     - 2.3
   * - M7 strap between M8 straps
     - 5.4 um
     - 1.3
   * - Vias M7 to M8
     - 31 cuts
     - 2.0
   * - Vias M8 to M9
     - 83 cuts
     - 0.6
   * - Total
     -
     - 11.2

This leaves about 10 mV of the 21 mV for the resistance of the kit's vias,
which sign-off takes from the database, and for the bank's power, which rests
on a typical-only view. In standard-cell regions the current density is a
tenth of a bank's, and the same steps give a few millivolts (estimate). The block is flat, so
the whole 3% is its share of the chip's budget, measured from its own pins.

Hold plan and soft blockages
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each lane has 280 macro inputs (138 on the row store and 142 on the bank),
1,120 in the block. At FF a macro input needs 50 ps of hold (estimate) plus
the 8 ps of uncertainty, while the fastest RVT flop gives about 33 ps of
clock-to-output. With ideal clocks every such path is short by about 25 ps,
and with leaf skew and OCV by up to about 45 ps. Hold buffers of about 12 ps
would then take two to four a pin, 2,200 to 4,500 in the block.

We meet the macros' hold with an earlier clock on the macro pins instead.
After the tree is built, each leaf net gets one buffer in front of its flop
loads, and the macro clock pins stay on the undelayed side. The lead must
measure about 45 ps at FF. At SS it is about twice that, which it takes from
the flop-to-macro paths (short address and data wires with large slack) and
gives to the macro-to-flop paths. The tree builder ignores clock latency set
on pins, which is why the lead is built after the tree and not asked of it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Hold buffers
     - Estimate
   * - Scan shift paths, at the kit's ratio of one buffer to 3.6 scan flops
     - 1,550
   * - Functional flop-to-flop paths without logic (delayed copies,
       pipeline shifts)
     - 500
   * - Margin, including macro inputs that the lead does not cover
     - 450
   * - Budget
     - 2,500 (150 to 180 um2, under 1% of the core)

The flow's constraints leave ``scan_en`` free, so that the shift paths get
their hold repair. The placer gets soft blockages 1.08 um deep beyond the
halo in front of each macro's pin edge, 121 um2 a lane. They keep the global
placement out of the space where hold buffers for the macro inputs must go,
and even four buffers on every macro input of a lane would fill only about
half of it.

Timing and Vt plan
------------------

Flop to flop
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Core clock at SS, 0.63 V, 100 C
     - ps
   * - Period
     - 1,066.7
   * - Less setup uncertainty
     - 1,034.7
   * - Divided by 1.05 for the 5% derate on the data path
     - 985
   * - Less clock-to-output (about 90) and setup (about 20) of RVT flops
     - about 875 of logic and wire

The accumulate loop is about 600 ps at SS in our estimate, so it fits with
margin before Vt recovery, and it is the likeliest user of the SLVT allowance.
The two stages of each multiplier are the other deep paths. The latency bound
allows each multiply only two stages, so their depth cannot be pipelined away
and their Vt recovery must still hold setup at SS. The row store's read (218
ps, or 240 ps derated, estimates) is followed only by the compaction before
``row_q``, and the macro clock lead gives it about 90 ps more at SS.

Ports
^^^^^

The budgets are the specification's input and output delays. What is left
inside the block at SS, before the derate, is one period less the external
delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 44

   * - Ports
     - External delay
     - Left inside
     - What must fit
   * - ``fill_*`` in
     - 425 ps
     - 610 ps
     - input wire, FIFO write select, setup
   * - ``fill_ready`` out
     - 425 ps
     - 610 ps
     - clock latency, clock-to-output, wire to the pin
   * - ``md_in_*``
     - 530 ps
     - 505 ps
     - wire from the pin to stage 1 in the west strip, setup
   * - ``md_out_*``, ``rq_*``
     - 480 ps
     - 555 ps
     - clock latency, clock-to-output, wire from the east strip to the pin
   * - ``ring_*``
     - 4 ns
     - 3.97 ns
     - look-ahead decode into the output register, or clock-to-output
   * - every port in ``shift``
     - 2.5 ns
     - 7.47 ns
     - scan path to or from the chain's end flop
   * - clocks, resets, ``scan_*`` in ``func``
     - 0.5 ns
     -
     - resets into their synchronizers, bounded as asynchronous inputs

The market-data input and the two east-bound outputs are the tight ones, so
their flops sit in the edge strips, within 14 um of their pins.

Vt plan
^^^^^^^

Flops and clock buffers are RVT. Synthesis and optimization may use LVT and
SLVT on data paths. After closure, a recovery step swaps cells with slack to
a slower Vt until SLVT is at most 28% of cells and RVT at least 35%, on the
routed database and without rerouting, since the three Vt flavours of a cell
share its footprint. Standard-cell leakage at TT, 25 C, is reported before and
after recovery.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Target
     - Value
     - Measured by
   * - Core clock
     - 937.5 MHz at SS, 0.63 V, 100 C, 5% OCV, hold also at FF
     - sign-off, both modes
   * - Ring clock, scan shift
     - 125 MHz, 100 MHz
     - sign-off
   * - Uncertainty
     - 32 ps setup, 8 ps hold
     - sign-off
   * - Port budgets
     - as in Ports above
     - sign-off
   * - Throughput
     - at most 4.0 cycles a fill
     - ``fill_interval_cycles``, ``+test=workload``
   * - Latency
     - first record within 13 cycles, last within 16
     - ``first_requote_cycles``, ``last_requote_cycles``, ``+test=workload``
   * - Records
     - bit-exact against the reference model
     - every bench run
   * - Reset length
     - 4 ring cycles, alone and together
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``
   * - Size
     - about 50,000 placed cells (limit 100,000), 8 macros
     - sign-off, floorplan check
   * - Outline
     - W = 2H, 54% starting utilization, fixed at RTL freeze
     - floorplan check
   * - Pins and layers
     - edges as above, signals M1 to M7, power M8 and M9
     - floorplan check, sign-off
   * - Hold buffers
     - about 2,500
     - first routed run
   * - IR drop
     - 3% a rail (21 mV)
     - sign-off power and IR
   * - Scan
     - 8 chains, 7 core and 1 ring
     - scan shift simulation, floorplan check
   * - Vt mix
     - SLVT at most 28%, RVT at least 35%
     - Vt report on the final netlist
   * - Leakage
     - TT, 25 C, before and after recovery
     - Vt report on the final netlist
