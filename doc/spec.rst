Limber-SKE specification
========================

Limber-SKE applies every fill from the order gateway to the contracts named in
the fill's hedge row and sends one requote record for each updated contract to
the quote engine. It also carries the feed decoder's market-data bus through
two register stages on its way east. The block is one flat level,
``skew_engine``, on ASAP7. The core clock runs at 1000 MHz, and the same
layout is also signed off at 937.5 MHz, the earlier grade. The configuration
ring runs at 125 MHz, asynchronous to the core. The ports, ring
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
at the north edge above the east strip, crosses into the core through two small
asynchronous FIFOs and is carried out by the configuration unit between
dispatches.

The number of lanes is the parameter ``LANES``, set to 4 by the first
synthesis (see Outline) and allowed to be 3. The contract universe follows it
at 64 contracts a lane.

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
     - broadcast register, row store, entry compaction and ``row_q``,
       quantity-by-ratio multiplier, accumulator with forwarding, inventory
       bank, rounding, gain multiplier, tick rounding and clamp, record
       register, configuration read register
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
   :widths: 14 44 42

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
     - bank read address inside the macro, the two partial products of
       quantity and ratio, compares with entries ``n-2`` and ``n-3``
     - head of ``row_q`` to the bank and the multiplier
   * - ``n+1``
     - ``rd_q`` (64 bits, forwarded), product (42 bits), compare with entry
       ``n-1``
     - bank read, forward select, partial product add
   * - ``n+2``
     - ``acc_q``, raw saturation tests
     - inventory forward from ``acc_q``, 48-bit add, saturation
   * - ``n+3``
     - bank write of ``acc_q`` inside the macro, rounded inventory (24 bits),
       delayed copy of ``acc_q``, saturation flag
     - rounding to 24 bits
   * - ``n+4``
     - the two partial products of inventory and gain, position (16 bits)
     - gain multiplier, saturation to 16 bits
   * - ``n+5``
     - ticks (8 bits, held to +-127)
     - partial product add, tick rounding
   * - ``n+6``
     - ``rec_q``
     - clamp to the limit
   * - ``n+7``
     - requote output register in the east strip
     - wire to the east strip

Both multipliers split their 24-bit operand into a signed high half and an
unsigned low half of 12 bits. The first stage registers the two partial
products (12 by 18 bits for quantity and ratio, 12 by 16 bits for inventory
and gain), and the second stage adds them. Both roundings go to the nearest
integer with ties to even. The stage adds one half and clears the low bit of
the result on an exact tie. The ticks are held to +-127 before they are
registered, which the clamp absorbs because the limit is at most 127, and the
narrow tick register saves 32 flops a lane.

The quote engine captures the record of entry ``n`` at edge ``n+8``. The first
entry issues at E4, so the first record is captured at E12 against the bound of
13, and the last at E15 against 16. The one spare cycle is kept for the broadcast
wire or the wire to the east strip, should either need a register stage.

Entry order
^^^^^^^^^^^

Between the row store's read data and ``row_q`` the four slots are packed to
the front in slot order. ``row_q`` then shifts one entry an edge towards its
head, and the lane issues from the head on consecutive edges from E4. The edges
left over issue nothing. Without the compaction a row whose only valid entry
sits in slot 3 would issue at E7 and give its record at E15, against the bound
of 13 (design review R6). Several entries may name the same target, and each
one adds.

Forwarding
^^^^^^^^^^

Entry ``n`` presents its read address to the bank at edge ``n``, and entry
``m`` writes at edge ``m+3``. A write is seen only by reads at later edges, and
a read at the same edge as a write to its address is corrupt in every bit. The
bank therefore holds every entry up to ``n-4`` when entry ``n`` reads it, and
the three entries after that must be forwarded.

- Entry ``n-1`` with the same target has its sum in ``acc_q`` during entry
  ``n``'s add. The adder takes the inventory of ``acc_q`` instead of that of
  ``rd_q``.
- Entry ``n-2`` has its sum registered in ``acc_q`` at edge ``n``, so ``rd_q``
  takes ``acc_q`` at edge ``n+1``.
- Entry ``n-3`` registered its sum in ``acc_q`` at edge ``n-1`` and writes it
  at edge ``n``, the edge of entry ``n``'s read. A copy of ``acc_q`` delayed by
  one edge holds it, and ``rd_q`` takes that copy.

Each forward applies only when the earlier entry has the same target, and the
nearest earlier entry wins, so ``rd_q`` takes ``acc_q`` over the delayed copy
over the bank. The forwards into ``rd_q`` move all 64 bits, because the
colliding read of the ``n-3`` case corrupts the gain as well (design review
R1). ``rd_q`` then always holds the right gain, so the add stage takes the gain
from ``rd_q`` even when it takes the inventory from ``acc_q``. The gain
multiplier takes its gain from the delayed copy.

Distances are counted in edges. Entries of two fills follow each other without
a gap only when the earlier fill had four valid entries in the lane. Every
compare is qualified by the valid bit of the stage that it looks at, so a
bubble never forwards. The compares against entries ``n-2`` and ``n-3`` are
made in the issue cycle, the compare against ``n-1`` in the cycle after, and
all three are registered. The loop from ``acc_q`` through a 2:1 select, the
48-bit adder and the saturation back to ``acc_q`` is then the block's only
single-cycle loop. A configuration access to the bank happens only with the
lanes drained, so no forward ever crosses one.

Saturation status
^^^^^^^^^^^^^^^^^

Each lane has a sticky saturation flag, read and cleared as ``STATUS`` over
the ring (from release 1.4). The lane registers the raw saturation test at
``n+2`` in two registers that load with ``acc_q`` on the stage 3 gated clock
(``u_gate_s3``, enabled by ``s2_valid``): ``sat_high_q`` for a sum that
saturates up and ``sat_low_q`` for one that saturates down. The flag
``sat_flag_q`` is on the ungated clock and follows at ``n+3``, from the raw
registers, ``s3_valid``, the lane's clear and the core reset, which it takes
in its D logic. Like ``acc_q``, the raw registers have no reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Next state
   * - ``sat_high_q``, ``sat_low_q``
     - bits 48:47 of the sum are ``01`` or ``10``, loaded when ``s2_valid``
       is high
   * - ``sat_flag_q``
     - 0 in core reset, else set if ``s3_valid`` and either raw register is
       set, else kept unless the lane's clear is high

Outside reset, ``s3_valid`` at an edge equals ``s2_valid`` at the edge
before, and in reset ``s3_valid`` is 0. The flag therefore reads a raw
register only at the edge after the gate has loaded it. The flag and every
output are then the same as with raw registers that load at every edge, and
the raw registers of the four lanes stop switching on idle cycles.

The gating is not proved. The equivalence checker, run against the same RTL
with the raw registers ungated, did not decide (no relation found between the
eight raw registers in 1,800 s, in two modes). The change rests on the
argument above and on the checks of run r21 on the gated RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result (r21)
   * - Bench
     - 16 of 16 runs pass
   * - Mutants, both benches
     - 30 of 30 caught, and 20 of 20 in control logic
   * - Coverage
     - lines 100%, branches 99.3% (the one branch not reached is the
       unreachable wait in ``config_unit.sv``)
   * - Planted faults
     - 13 of 13 caught

Each lane keeps the three registers that release 1.4 built, two raw tests
and the flag (see Saturation status ECO). A saturation and a clear at the
same edge leave the flag set. The core reset that the lanes use includes a
missed core reset caught up after a clock stop, so that one clears the flags
too. A ring reset does not reach them.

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
at the ``ring_in`` port. This look-ahead is combinational from the port, and
so is the data word that the command FIFO takes, which the 4 ns input budget of
an 8 ns period allows.

.. list-table:: Ring node registers
   :header-rows: 1
   :widths: 28 14 58

   * - Register
     - Bits
     - Contents
   * - Input register
     - 33
     - word and valid from ``ring_in``
   * - Slot state
     - 3
     - aligned since the ring reset, header in the input register, data word
       of a consumed command in the input register
   * - Output register
     - 33
     - word and valid to ``ring_out``
   * - Response in progress
     - 2
     - data word due in the next slot, and whether it comes from the
       response FIFO
   * - Outstanding queue
     - 4 x 23
     - ``write``, ``tag`` and ``addr`` of each accepted command in arrival
       order
   * - Reset marks
     - 4
     - one for each queue entry, for a ``RESET`` answer
   * - Queue pointers
     - 7
     - head, tail and count

The core is unavailable to the node while the node's synchronized view of the
core reset is high or the ring side of the crossing is still clearing. The
node handles each slot by these rules.

- After a ring reset the node drops every word up to the first idle slot at
  its input, and the next valid word is then a header (design review R12).
- A header counts as a frame only when the port shows a valid word behind it.
  A lone header is dropped and its slot is sent idle, whatever its kind, so a
  lone command to this node gets no response.
- Response frames, and command frames for other nodes, are forwarded
  unchanged.
- A command frame whose ``node`` field equals ``RING_NODE`` is consumed and is
  accepted or refused in its header slot. It is refused with ``RESET`` while
  the core is unavailable (design review R16), and otherwise with ``BUSY`` if
  four accepted commands are outstanding. An accepted command's header fields
  enter the queue at that edge, and the command FIFO takes ``write``, ``addr``
  and the data word from the port at the same edge.
- A refused command is answered in its own two slots, with its status in the
  header and 0 in the data word (design review R18).
- A free slot is an idle slot or either slot of a consumed command. A response
  starts only when the input register holds a free slot and the word at the
  port is idle or is the data word of the command consumed now. A header at
  the port never counts as free, even one for this node, so a response never
  splits a frame (design review R2 and R19).
- Each slot carries, in order of priority, the data word of a response already
  started, the answer to a refused command, a response for the oldest queued
  command once its answer is known, and otherwise the forwarded word.

A response never starts in the slot before a header, so a refused command
always finds both of its slots free. The oldest queued command is answered
``RESET`` with data 0 if it is marked or the core is unavailable, without
using the response FIFO. Otherwise the node waits for the response FIFO, reads
the status from its head with the header, and reads the data word and pops the
entry in the next slot. A core reset seen between the two slots cannot change
the data word, because the clear moves the read pointer no earlier than the
edge that takes it.

Every queue entry is marked at each edge at which the core is unavailable, and
a mark is cleared only when its entry is reused. The marked entries are
answered in order without waiting for the core (design review R17). Every
response header is built from its queue entry or from the refused header, so
every answer, errors included, carries its command's ``tag`` and ``addr``
(design review R14). The queue is kept through a core reset and emptied by a
ring reset, which drops the outstanding commands without a response.

The command FIFO has as many entries as the queue, so it can always take the
command of an accepted frame. This needs the ring side to see a popped entry
free no later than it sees the response to that command. The configuration
unit therefore pushes a response at least two core cycles after it pops the
command, which is more than the one-period bound on skew between the two
pointer crossings.

Reset timing at the node is counted in ring edges. After a reset input falls,
``e1``, ``e2`` and ``e3`` are the first three ring edges, and after it rises,
``e1'``, ``e2'`` and ``e3'``. The reset is ``core_rst_n`` except in the last
row, where it is ``ring_rst_n``. Metastability in a
synchronizer can move either end of each window by one edge. The testbench
needs these windows, because a command that arrives inside one is answered
``RESET`` even where the core itself has already left reset.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Ring edges
   * - Command refused with ``RESET``
     - header sampled from ``e2`` to ``e2'``, both included
   * - Queued commands answered ``RESET``
     - response headers sent from ``e3`` on
   * - Ring side of the crossing clear, flags safe
     - from ``e2`` of the first reset to fall until ``e3'`` of the last one
       to rise
   * - Core side of the crossing reopens
     - about three core cycles after ``e3'`` (20.3 to 20.8 ns after
       ``core_rst_n`` rises in simulation)
   * - Node output after a ring reset
     - idle from ``e3`` until the first idle word after the reset reaches the
       input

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
  synchronizer, and it also tells the ring node that the core is still
  unavailable.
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
minimum length below. For resets of the minimum length or longer the wait for
the ring side's flag never holds the core side back.

Missed resets
^^^^^^^^^^^^^

``ring_clk`` never stops, but ``core_clk`` may, and a domain sees a reset only
on its own clock edges. A reset that falls and rises while ``core_clk`` is
stopped therefore reaches the ring domain alone. Without more logic the core
domain would never be reset, the two sides of the crossing would be left out of
step, and the core side would wait for ever for a clearing flag that rose and
fell during the stop (design review R28, R29). Release 1.2 added a catch-up
path, first as an ECO on the routed 1.1 database and since release 1.3 in the
RTL itself. Every new register is a plain flop of its domain, so every
register can still be a scan flop.

The ring domain watches each reset. While it sees a reset, it also watches the
core domain's acknowledgement (the core domain in reset for a core reset, the
core side of the crossing clearing for a ring reset). If the acknowledgement
did not rise during the ring domain's view of the reset, the core domain
missed it, and the ring domain raises a request that it holds until the
acknowledgement is seen. Only a rise counts, because an acknowledgement that is
already high may be left over from before a clock stop: the ring domain sees
the core domain leave reset up to three ring edges late. The core domain takes a core-reset request as a core
reset and a ring-reset request as a ring reset seen in the core.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Register
     - Clock
     - Function
   * - ``core_active_q``, ``ring_active_q``
     - ``ring_clk``
     - the ring domain's view of each reset one edge earlier, to find its end
   * - ``core_ack_prev_q``, ``clear_ack_prev_q``
     - ``ring_clk``
     - each acknowledgement one edge earlier, to find where it rises
   * - ``core_covered_q``, ``ring_covered_q``
     - ``ring_clk``
     - the acknowledgement rose during the present view
   * - ``core_missed_q``, ``ring_missed_q``
     - ``ring_clk``
     - request, raised at the end of a view that was not covered and dropped
       when the acknowledgement is seen
   * - ``core_ack_q``
     - ``core_clk``
     - the core reset as the core domain uses it
   * - ``clear_ack_q``
     - ``core_clk``
     - the core side's reset of the crossing
   * - ``wait_unseen_q``
     - ``core_clk``
     - the core side waits for the clearing flag, is out of reset, and has not
       seen the flag high while it is low

The requests enter the core domain and the three core registers enter the ring
domain through two-flop synchronizers of their own (``u_core_missed_sync``,
``u_ring_missed_sync``, ``u_core_ack_sync``, ``u_clear_ack_sync``,
``u_wait_sync``), 21 flops in all. The core reset that every core register
uses becomes the synchronizer's output or the core-reset request. The ring
side's clearing flag also stays up while a request is open or about to be
raised, and while ``wait_unseen_q`` is seen, so the node answers its own
commands ``RESET`` until the core domain has caught up. The core side of the
crossing also holds its flags, its pointers and the configuration unit while
it sees the flag, so that after a restart it stops at the second core edge,
before the request arrives.

With both clocks running none of this acts, so the block behaves as release
1.1. A reset input falls at T and rises at T1, at least 32 ns later.

- The core domain is in reset from T + 2.1 to T1 + 3.2 ns at most, and its
  acknowledgement reaches the ring domain two or three ring edges after that
  begins, by T + 27.2 ns.
- The ring domain's view runs from at most T + 24 ns to at least T1 + 8 ns, so
  the acknowledgement is seen during every view and no request is raised.
- ``wait_unseen_q`` needs the flag low while the core side still waits, but the
  flag falls no earlier than 16 ns after T1, when the core side has long seen
  it high. The flag and the core side's hold therefore keep their 1.1 timing.

A stop changes that as follows.

- A reset wholly inside a stop is not covered, and the request is raised one
  ring edge after the view ends, at most 32 ns after the input rises. When
  ``core_clk`` restarts at S, the core side sees the flag from the second edge,
  and the request starts the core domain's reset by S + 44.3 ns, 48 ns at
  most, for a reset that rises just at the restart. The acknowledgement drops
  the request by about S + 78 ns, the flag falls one ring edge later, and the
  core side leaves its wait by about S + 90 ns. The interface gives 120 ns.
- A reset during which the clock stops is covered if the core domain was in
  reset when it stopped, since the acknowledgement then stays high. The core
  domain stays in reset until after the restart, which serves as the reset.
- A reset that falls during a stop and rises after the restart is seen by the
  core domain and acts as in 1.1.
- A restart less than 8 ns before the input rises gives the core domain a
  reset of one or two cycles, which the ring domain may miss. The request then
  resets the core domain a second time, within the same bound.

Two limits follow. A reset must stay high for at least 32 ns between two
pulses where ``core_clk`` may stop, because the acknowledgement of one reset is
seen in the ring domain for up to 27.2 ns after that reset ends and would cover
a reset that began in that time with the clock stopped. And at power-up both
resets must be given with both clocks running: the new registers have no reset
of their own and take known values only from the acknowledgements, which are
high while the core domain is in reset.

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
     - row read, slot select in the lane
     - the entry
   * - Hedge entry write
     - held, drained
     - row read, slot merge in the lane, row write
     - the command's data word
   * - ``INV_LO``, ``INV_HI``, ``GAIN`` read
     - held, drained
     - bank read, field select in the lane
     - the field, as the address map gives it
   * - ``INV_LO``, ``INV_HI``, ``GAIN`` write
     - held, drained
     - bank write with the mask on bits 31:0, 47:32 or 63:48
     - the command's data word
   * - ``LIMIT`` write
     - not held
     - staged register
     - the command's data word
   * - ``LIMIT`` or ``INFO`` read
     - not held
     - register
     - the value
   * - ``STATUS`` read
     - not held
     - the lanes' flags
     - the flags in bits ``LANES-1`` to 0
   * - ``STATUS`` write
     - not held
     - clear of each flag whose data bit is 1
     - the command's data word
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
access may still leave after its response. In the table, C0 is the edge that
pops the command and A0 the edge at which the unit takes the memories.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Edges
   * - ``LIMIT`` write
     - staged at C1, response pushed at C2
   * - ``STATUS`` read
     - flags as they stand after C0 taken at C1, response pushed at C2
   * - ``STATUS`` write
     - flags cleared at C1, except a flag that a saturation sets at C1,
       response pushed at C2
   * - Other register commands, ``ADDRESS`` answers
     - response pushed at C2
   * - Any memory command
     - dispatch held from C1 (a fill may still be dispatched at C1), A0 at
       most 10 edges after C1
   * - Bank write
     - written at A1, hold and ownership dropped at A1, response pushed at A2
   * - Bank read, hedge entry read
     - macro read at A1, lane's read register at A2, response word at A3,
       hold and ownership dropped at A3, response pushed at A4
   * - Hedge entry write
     - row read at A1, write enabled at A2, merged row written at A3, hold
       and ownership dropped at A3, response pushed at A4

With a fill dispatched at C1, the next one is dispatched at C13 after a bank
write and at C15 after the other memory commands, so a memory command costs two
or three dispatch slots. That is acceptable because rows and gains are loaded
between sessions.

The row store has no write mask, so a hedge entry write reads the whole row
and writes it back with one slot replaced. The steps run with dispatch held,
so no fill sees a half-written row, and a command abandoned between the read
and the write leaves the row as it was. We chose it over staging whole rows
because the address map writes one slot a command, and the merge needs no
staging register.

A ``LIMIT`` write is staged without holding dispatch, and dispatch copies the
staged value into every broadcast (design review R7). The staged value is
reset to 0 by the core reset and kept through a ring reset and through the
clearing of the crossing.

A ``STATUS`` read or write holds nothing either. Both act at C1, so both meet
the flags set at C0 or earlier and neither meets one set at C1 or later. A
flag is set at ``n+3`` for an entry issued at ``n``, one edge after its
inventory and five edges before the quote engine captures its record at
``n+8``. The window in the Limber-SKE interface, section Ordering, follows
from the way a command reaches the unit.

- The command FIFO takes a command at the ring edge after its header, when the
  data word is at the port. That is 8 ns later, at least seven core edges at
  937.5 MHz and eight at 1000 MHz.
- The write pointer crosses two flops of ``core_clk``, and an idle unit pops
  the command at the next edge. A first flop that resolves early takes the
  pointer at the core edge just before the ring edge, so C0 comes at least two
  core edges after the last core edge before the data word's ring edge.
- C0 therefore lies at least nine core edges after the last core edge before
  the header's ring edge. Every flag set by then is met, which covers each
  record captured up to 14 edges after it. In simulation C0 comes three edges
  after the data word's ring edge, 10 or 11 edges after the header's.
- The response is pushed at C2 and crosses two ring flops before the node can
  send it, at least one ring period (seven core edges) later. A record
  captured after the response has left belongs to a flag set after C1.

A unit that is busy with earlier commands pops later, so only the first bound
is a cycle count.

Lane interface
^^^^^^^^^^^^^^

The unit drives one set of signals to every lane and three enables to each
lane, and each lane returns one registered word. The slot and field work is
done in the lanes, next to their macros, so the buses that cross the columns
stay narrow.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 48

   * - Signal
     - Bits
     - Direction
     - Use
   * - ``cfg_own``
     - 1
     - to every lane
     - the unit owns the lane's macro ports
   * - ``cfg_row_we``
     - 1
     - to every lane
     - the row store access is a write
   * - ``cfg_addr``
     - 8
     - to every lane
     - row key, or contract in bits 5:0
   * - ``cfg_select``
     - 2
     - to every lane
     - slot of the row, or field of the contract
   * - ``cfg_wdata``
     - 32
     - to every lane
     - the command's data word
   * - ``cfg_row_ce``, ``cfg_bank_re``, ``cfg_bank_we``
     - 3 a lane
     - to one lane
     - row store access, bank read, bank write
   * - ``cfg_rdata``
     - 32 a lane
     - from each lane
     - read word, registered in the lane
   * - ``busy``
     - 1 a lane
     - from each lane
     - a fill in flight up to its last bank write
   * - ``sat_clear``
     - 1 a lane
     - to one lane
     - clear of the lane's saturation flag (``STATUS`` write)
   * - ``saturated``
     - 1 a lane
     - from each lane
     - the lane's saturation flag

- A hedge entry read registers the selected slot of the row store's output.
- A hedge entry write first reads the row. The lane then writes back the row
  still held on the row store's output, with the selected slot replaced by
  ``cfg_wdata``. A write does not disturb the macro's output, so the other
  three slots go back unchanged.
- A field read registers ``INV_LO`` as it is, or ``INV_HI`` or ``GAIN``
  sign-extended from 16 bits.
- A field write places ``cfg_wdata`` in bits 31:0 and its bits 15:0 in bits
  47:32 and 63:48, and the write mask picks the field.

The read word is registered in the lane so that no path runs in one cycle from
a macro's output over the long wires to the unit.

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

The window in which the ring node answers ``RESET`` is given in ring edges
under Ring node.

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

Each reset must be held low for at least four ring cycles (32 ns), whatever
``core_clk`` does. The length follows from the synchronizers and the clearing
handshake. What a reset given during a stop of ``core_clk`` does is given under
Missed resets.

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
   * - Lane configuration read word
     - a configuration read of that lane
   * - Configuration registers
     - their load, or the reset for ``LIMIT``

Valid flops are never gated. A gated group with a reset value has the reset in
its enable, or the reset would never reach it. Stage 2 of the market data is
gated by stage 1's valid and not by the input valid, which would hold a stale
word (design review R5).

Clock tree
^^^^^^^^^^

The tree builder balances the core clock's registers from the south pin, with
the fences lifted (see Fences). It spreads a lane's eleven clock gates over
several branches, to balance gates with deep and shallow subtrees, so the
registers of neighbouring pipeline stages shared only the root and one
second-level buffer. The 5% early and late derates then act on about 235 ps
of tree that launch and capture do not share, about 44 ps on each inter-stage
path of a lane, which was most of the setup loss of release 1.0 and of run
r09 (run record r11).

Each lane therefore gets a trunk of its own after the tree is built. A feed
buffer on the root net, placed on the way from the root buffer to the lane,
drives a trunk buffer at the centre of the lane's gates, and the trunk drives
every gate of the lane, through copies of the buffers that stood between the
third level and the gate. A gate that hung straight on the third level gets
one such buffer of its own, so that every gate has one to trim it. The trunk
takes the smallest size that leaves no gate of its lane later than the tree
builder had it. Registers of two stages of one lane then share the tree down
to the trunk, which raises the credit of the worst paths from 9 to 17 ps to
26 to 28 ps.

After the trunks, every leaf net gets its lead buffer for the macros' hold
(see Hold plan and soft blockages), and the gated groups of each lane are
balanced. A lane's paths run between its own groups, so the aim is that a
lane's groups end within 10 ps of each other at SS, measured as the mean
arrival of every register of each group. The trim buffer next to each gate is
sized so that its group's mean arrival meets the lane's target, with the SS
error counted twice and the FF error once. The target is the core's mean
arrival, unless a group of the lane stays later than that with its fastest
trim, and then it is 3 ps before that group. A lane is therefore never moved
later as a whole, which would spend register skew. A group that the slowest
trim still leaves more than 2.5 ps early gets up to three delay buffers in
front of its gate, sized together with the trim, and any group still more than
2 ps off is trimmed once more. Registers outside the gated groups (valid
flops, spare flops, the FIFO and configuration groups) had come out up to 44
ps early and set the register skew, so their leaf nets get delay buffers aimed
at their lane's target or at the core's mean. The macro clock pins are then
hung on the register tree, and the scan chains are ordered along the tree.

The stage's log ends with each group's mean arrival at SS and FF, each lane's
spread, each macro's lead at FF and the register skew, all taken over every
register. Run r22 gives the figures of the final layout against release 1.3.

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
     - Length after ``make place``
   * - 0 to 6
     - ``core_clk``
     - 639 or 640 flops each, the core's flops shared out evenly
   * - 7
     - ``ring_clk``
     - 391 flops (ring node, command FIFO data, ring-side pointers)

Spare flops stay off the chains until a fix uses them (see Spare cells).

Protocol models
---------------

Two models written in Murphi check the rules of the ring node and the lane
exhaustively. ``make model`` builds and runs both, with eight threads and a
limit of five minutes each. The ring model is run twice from one source, with
the clearing logic of release 1.2, which must pass, and with that of release
1.1, which must fail. It is not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Model
     - Covers
     - Result
   * - Ring, 1.2
     - one ring node slot by slot with the rules of Ring node, both sides of
       the crossing FIFOs with their own pointers, entries and clearing, the
       clearing handshake with the missed-reset requests of release 1.2,
       ``core_clk`` stopping and starting, both reset inputs under the rules
       of the release, a ring master with four tags, and other nodes'
       traffic as any whole frames, cut frames included
     - no safety error in 39.7 million states, every cover reached; the
       liveness proof did not finish, so not a pass (see below)
   * - Ring, 1.1
     - the same with the 1.1 clearing logic
     - fails as it must, 4,330,056 states in 83 s
   * - Lane
     - the entry stages, the forwarding and the bank's read and write edges
       cycle by cycle, with the dispatch spacing, every compacted row of up
       to four entries on two targets, and the configuration unit's hold,
       drain and access
     - passes, 779,904 states in about 14 s (27 s on one thread)

The ring model checks that every consumed command is answered exactly once,
accepted ones in arrival order, that ``BUSY`` comes only with four commands
outstanding and a refused command is never answered ``OK``, that no response
carries data from a response FIFO not yet clear, and that no frame is split.
It also checks that the master always has a free tag and that every command
can still be answered once resets stop. For resets released while
``core_clk`` is stopped it adds these checks.

- ``OK`` never carries the response of another command, an entry already
  read, or a response to a command from before a reset.
- The core never reads a command entry already read or never written, and
  never carries out a command from before a reset once its side of the
  crossing has cleared.
- After a core reset the core domain is reset, and after either reset the
  core side of the crossing clears, within 10 ring cycles of ``core_clk``
  running.
- The node serves commands again once resets stop.

Covers show each reset released during a stop with a command queued in the
node, in the command FIFO and in the response FIFO, and a reset that falls and
rises inside one stop.

The model counts time in ring cycles. A reset input changes early in a cycle,
and the core sees it in that cycle, or late, and the core sees it in the next
cycle while the ring's first synchronizer flop may miss it. Every synchronizer
into the ring domain has its two flops, and the first flops of the core's
status may miss a change made in the same cycle. The core's registers settle
once a cycle on the ring's registers of the last edge. A stop or start takes
a whole ring cycle, and the first edges after a start may pop one command on
the synchronizers' values from before the stop. Resets are held low for at
least four ring cycles, and high between pulses for at least four
(``RESET_GAP``). The covered flags have no reset and start with any value.

The 1.1 logic fails as expected. A command waits in the command FIFO, the core
reset falls late in a ring cycle and ``core_clk`` stops before the core sees
it. The ring side clears and answers the command ``RESET``, and the reset is
released during the stop. After the restart the core, never reset, carries
out the command and then reads an entry that was never written.

The model follows the revised 1.2 logic: a view is covered only by a rise of
the acknowledgement, a request is raised only after the acknowledgement has
been low for two edges, the clearing flag is loaded from the next value of the
requests, ``wait_unseen_q`` rises only out of reset with the flag low and not
yet seen, and the core side also holds while it sees the flag. An earlier
draft of this logic failed in two ways, both through an acknowledgement left
high from before a clock stop. At the sizes above, with any number of resets
and stops, the revised logic found no error in 13,130,000 states before the
five-minute limit on two threads, and the search had not finished. The model
is therefore cut further: after the first reset at most two more pulses of
either input (``PULSES``) and one stop of ``core_clk`` (``STOPS``). The cut
leaves out traces with a second stop or a third pulse, which the reset-stop
bench covers in simulation. At this cut the 1.1 logic fails in 9 s (1.3
million states, "core domain not reset after a core reset"). The 1.2 logic
explored every state, 39.7 million, in about 460 s on six threads with no
safety error and every cover reached. Its liveness proof had 63.6 million
constraints left when it was stopped after 817 s, so the two liveness
properties are not proved for 1.2, and ``make model``, which stops each run at
five minutes on eight threads, reports the 1.2 run as stopped at the limit.
An earlier run without the rule on the time between two pulses (``RESET_GAP``
of 0) found no error in 13,110,000 states before the limit.

The lane model checks that every
update sees all earlier updates of its contract, never uses a corrupt read and
carries the bank's gain, that ``row_q`` is never reloaded with entries left,
and that the hold waits at most 9 busy edges.

The models found these cases in the plan as first written. Each fix is in this
note.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Model
     - Counterexample
     - Decision
   * - Ring
     - ``BUSY`` with nothing outstanding, while the command FIFO clears after
       a core reset (design review R16)
     - refuse with ``RESET`` while the core is in reset or the ring side of
       the crossing is still clearing
   * - Ring
     - ``OK`` with a stale data word, when a queued response leaves in the
       first cycles of a core reset (design review R17)
     - queued commands are answered ``RESET`` from the first cycle the reset
       is seen, and the response FIFO is not read while the reset or its
       clearing holds
   * - Ring
     - two refusals waiting for a one-entry reject register, in a variant
       that decided refusals in the data slot (design review R18)
     - a refusal is answered in its command's own two slots, ahead of any
       waiting response, and there is no reject register
   * - Ring
     - a refusal with no slot, when a response started ahead of a header for
       this node (design review R19)
     - a header at the port never counts as free
   * - Lane
     - with the accumulate taking inventory and gain from the ``n-1``
       forward, a lane that skipped the ``n-3`` forward whenever ``n-1`` had
       the same target passed
     - the model takes the gain from ``rd_q`` as the lane does, and that
       fault now fails

The models also fixed these decisions.

- Accept or refuse is decided in the header slot with the look-ahead on the
  data word. The header is queued and the command FIFO pushed at that edge.
- ``BUSY`` means four accepted commands outstanding at that edge.
- A response's status and data word come from one response FIFO entry, which
  a core reset between header and data cannot change.
- A lone header of any kind is discarded, including a command to this node,
  which gets no response.
- After a ring reset the node aligns on an idle word sampled after the reset
  ends, and words before it are dropped with no response. The master should
  send an idle word first.
- A response needs two free slots in a row. One-word gaps alone starve it,
  unless commands to this node pass by.
- A fill can still be dispatched at the edge that raises the hold. The
  memories are taken at most 10 edges later and the access follows at the
  next edge, so the next dispatch comes 12 edges after the hold at the
  earliest. A bound of 8 busy edges fails.
- Dispatch spacing of 4 is what ``row_q`` needs, and a spacing of 3 overruns
  it.

Each model was run with single faults put into its rules, and each fault gave
a counterexample.

- Ring: no look-ahead, no discard of a lone header, consumed slots not counted
  as free, an upstream response taken as a command, no marking on a core
  reset, no FIFO clear, ``BUSY`` while clearing, a queued header not marked in
  the first cycle of a reset, a queued response sent ahead of a refusal, and
  ``RESET`` answers waiting on the response FIFO.
- Lane: the gain not forwarded from ``n-3`` (design review R1), each forward
  removed in turn, and the ``n-3`` forward skipped when ``n-1`` matches.

What the models leave out is left to the testbench.

- Ring: only one node is modelled, and the address is folded into the tag.
  There are no data values and no ``ADDRESS`` status. The queue and both
  FIFOs are cut to two entries and the tags to four, because four entries ran
  past five minutes, so ``BUSY`` is checked at a full queue of two. The
  configuration unit carries out a command in one step, and fills, records
  and ``LIMIT`` are reduced to whether the core domain has been reset. A stop
  or start of ``core_clk`` inside a ring cycle is only modelled through the
  early and late changes above, and metastability in the pointer
  synchronizers is not modelled.
- Lane: the inventory counts modulo 4 with one added for each entry, the gain
  has one bit, and rows are arbitrary for each fill. Row store contents and
  the hedge entry read-modify-write are not modelled, only that the lane is
  empty at the access. Nothing after the bank write is modelled (rounding,
  gain multiply, records), nor ``LIMIT`` staging, the fill FIFO, resets or the
  ``INV_LO`` and ``INV_HI`` split. The lane's liveness check ran past five
  minutes and was replaced by the bound on the hold's wait.

Floorplan
---------

Outline
^^^^^^^

The outline is a rectangle twice as wide east to west as it is tall, at 54%
starting utilization, and it is fixed at RTL freeze. Its figures come from
``make synth`` and ``make place`` on the frozen RTL. Figures that rest on the
abstract macro views are estimates.

RTL freeze was declared on the RTL of commit 656ba03. The outline frozen with
it had 356 rows (die 200.88 by 100.44 um), three rows more than 54% gives,
because rows were added until a bank flush with the north edge had its pins on
M4 tracks. That gave 53.0% starting utilization. The outline was derived again
at 54% after RTL freeze, with the RTL unchanged: 353 rows, and each bank
lowered by less than one M4 pitch (6 nm at 353 rows) to put its pins on
tracks. The outline is set by the slot between gateway and quote engine, so it
does not grow for the alignment of macro pins. From RTL freeze on, an RTL
change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Synthesis of the frozen RTL at ``LANES = 4``
     - 20,541 cells, of which 20,533 standard cells (4,866 flops) and 8
       macros
   * - Standard-cell area
     - 3,102 um2, or 3,457 um2 with every flop at the size of its scan flop
   * - Macros
     - 4 x 1,404.5 + 4 x 234.1 = 6,554 um2 (estimate)
   * - Core area at 54%
     - (3,457 + 6,554) / 0.54 = 18,539 um2 (estimate)
   * - Core height for W = 2H with 2.16 um margins
     - 95.20 um, rounded up to 353 rows of 0.27 um
   * - Core
     - 194.94 x 95.31 um (18,580 um2), 53.9% starting utilization
   * - Die, 2.16 um margin on every side
     - 199.26 x 99.63 um (19,852 um2)
   * - After detailed placement
     - 22,497 standard cells, 3,868 tap and end-cap cells and 8 macros,
       55.3% utilization

The specification allows one row either way, a die of 19,740 to 19,961 um2.
The floorplan check holds each layout's core to exactly its own row count
(``CORE_ROWS``), and that count to the layout's starting utilization within
one row. It must fail the placed layout rebuilt at the other layout's row
count.

The outline stays frozen when the RTL changes. The floorplan takes its row
count from ``CORE_ROWS`` (353) and logs the count that 54% would give beside
it. The folded RTL of release 1.5 has 3,518 um2 of cells with scan flops,
which at 54% would give 354 rows and a die of 199.80 x 99.90 um (run r21), so
the core of 353 rows starts at 54.2%.

The margin of 2.16 um is the least step on which rows, sites and M4 tracks
meet, so a row store flush with the south edge has its pins on tracks.

Size
^^^^

The planned size was about 50,000 placed cells. That figure was an estimate
made before synthesis. Four lanes, the largest count that the specification
allows, give 20,533 synthesized and about 26,000 placed standard cells with
every unit at full size, so the planned size is corrected to about 26,000
placed standard cells. We add no logic and cut none to meet a size (design
review R10). The size counts the standard cells of the final layout, after the
clock tree and every repair, and leaves out taps, end caps, fillers, decaps
and macros (22,497 cells after detailed placement grow to about 25,000 there).
One lane is about a fifth of the placed cells, so the size check holds the
final layout to 26,000 within 10% (23,400 to 28,600), which shows a lost or a
duplicated lane. At ``LANES = 3`` the planned size would be about 21,000 with
the same band (design review R27).

Strips and columns
^^^^^^^^^^^^^^^^^^

The core is cut into a west strip, one column a lane and an east strip, in the
order of the data flow. Every macro has a halo of 1.08 um at its sides and
0.54 um at its ends. Tap insertion can leave a row piece shorter than 14 um
beside a macro without taps, and each strip also takes the port and hold
buffers of more than 300 pins, so a strip is never narrower than 15 um. The
row pieces beside the macro halos come to 13.93 um in the west strip and 13.96
um where a lane's two macros overlap. Each still has a tap cell at both ends,
and sign-off's tap rule passes (design review R26). The floorplan check holds
every row piece to a tap flush with each of its ends, and every site to
within 25 um of a tap in its own row. Tap insertion at a distance of 25 um
puts the taps of a row 50 um apart, staggered by 25 um from row to row. No
row piece is longer than 50 um (the longest is 46.76 um), so the end taps
alone meet the bound. Both
strips come to that width (15.012 um, 278 sites), although their own cells
would need only about 5 um at 54%. The column width is
(194.94 - 2 x 15.012) / 4 = 41.229 um, rounded down to 763 sites (41.202 um),
and the east strip takes the remainder of 15.120 um. Positions are given in die
coordinates, in which the core starts at 2.16 um.

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 44

   * - Region
     - x (um)
     - Width (um)
     - Contents
   * - West strip
     - 2.160 to 17.172
     - 15.012
     - fill FIFO, dispatch, market-data stage 1 (319 um2 placed in run r05,
       22% of its rows)
   * - Lane ``l`` column
     - 17.172 + 41.202 ``l`` to 58.374 + 41.202 ``l``
     - 41.202
     - row store, bank, lane logic (614 to 841 um2 placed in a column in run
       r05, on about 2,100 um2 of rows)
   * - East strip
     - 181.980 to 197.100
     - 15.120
     - requote output registers and market-data stage 2 (394 um2 placed in
       run r05, 27%), and since run r09 the ring and configuration logic at
       its north end (see Fences)

Fences
^^^^^^

Every standard cell belongs to one unit, and each unit is fenced into its
place in the data flow. Registers, clock gates and macros keep their RTL names
through synthesis, so their unit comes from the name. Every other cell counts
the register and output pins of each unit that its fan-out reaches through
unnamed cells, and takes the unit with the most. A buffer therefore changes no
count. Shared logic whose pins are split evenly between units (a decode that
feeds every lane alike), and a cell that reaches no pin of a unit (a scan
output buffer), take the unit that most of their drivers have, which puts
them with the dispatch or configuration logic that drives them. A tie that the
drivers cannot settle goes to the first unit in the data flow among those
reached.

The flow applies the rule once, to the synthesized netlist at the floorplan,
and fences the cells by it. A cell added later (a repair, tree or hold buffer)
joins the fence that it stands in. The floorplan check and the layout picture
apply the rule to every cell of the layout that they read, so they count a
repair buffer by what it drives, wherever it stands.

.. list-table::
   :header-rows: 1
   :widths: 14 32 24 30

   * - Unit
     - Cells
     - Fence (die coordinates, um)
     - Rows, and use at the floorplan
   * - West
     - fill FIFO, dispatch, market-data stage 1
     - west strip, x = 2.160 to 17.172, full height
     - 1,339 um2, 348 um2 of cells (26%)
   * - Lane ``l``
     - the lane's logic, next to its row store and bank
     - its column, x = 17.172 + 41.202 ``l`` to 58.374 + 41.202 ``l``, full
       height
     - 2,062 to 2,134 um2, 642 to 650 um2 of cells (30 to 32%)
   * - Ring
     - ring node, crossing FIFOs, configuration unit, the four reset
       synchronizers
     - x = 181.980 to 195.588, y = 48.600 to 97.470, under the ring pins
     - 634 um2, 333 um2 of cells (52%)
   * - East
     - requote output registers
     - x = 181.980 to 195.588, y = 2.160 to 48.600
     - 632 um2, 86 um2 of cells (14%)
   * - Market-data stage 2
     - the stage 2 registers and their clock gate
     - x = 195.588 to 197.100, full height
     - 144 um2, 106 um2 of cells (73%)

Cell areas count every flop at the size of its scan flop. A lane's column is
fixed by its macros, and its free rows come to three times its cells, which
leaves the clock tree and repair their room. The ring fence takes the north
end of the east strip, where the strip has rows to spare. Its box is sized
for the ring's cells at half density, 332.5 / 0.5 / 13.608 = 48.87 um, which
is 181 rows, and the bank's halo leaves 52% of its rows used. The east strip's
own registers need only the rest. Market-data stage 2 drives the east pins
with 555 ps left after its clock, so it keeps its own region of the east
1.51 um of the core, sized for its 290 registers and their clock gate at 60%.
That region holds those cells alone: buffers that the tree and repair put
into it are taken out before each legalization and join the fence beside
it.

All fences are exclusive, because the placer closes every region to the cells
of other regions, whatever its type, and together they cover the core. The
placer therefore must not buffer (a buffer that it adds belongs to no fence
and finds no row), so global placement leaves the netlist alone and repair
buffers afterwards. Each buffer or tree cell added after placement joins the
fence that it stands in, or the nearest fence when it stands in none (a
buffer at a pin), before every legalization. Clock tree and repair buffers
may therefore go anywhere. The tree builder finds no room inside fences, so
the fences are lifted while the tree is built and set again, with the cells
that they held, before the tree is legalized.

The ring's wires no longer cross the lanes, and the configuration buses now
enter the lanes from the east (see Routing across the macros). The core reset
enters at the south edge below the east strip, about 50 um from its two
synchronizers at the foot of the ring fence, because its bound of one core
period counts from the port, less the 500 ps input delay. The requote pins stand beside the
east fence, which holds their registers.

The floorplan check holds each lane to at least 95% of its cells, by the rule
above and without the clock tree, inside its column, and the ring unit to 80%
inside the east strip, with every ring pin over the ring fence on M5 or M7.
The cells of a lane
outside its column are repair buffers on nets that cross columns, which the
rule counts by what they drive. The ring's bound is lower because its status
and read-back nets, about 130 of them, come from every lane, and the repair
buffers along them stand in the columns and drive ring cells. Release 1.0 (run
r08) had 66%, 37%, 28% and 40% of the lanes' cells in their columns and none
of the ring's cells in the east strip, and the check fails it. Run r10 has
97.0% to 99.7% for the lanes and 90.6% for the ring after detailed
placement.

Macros
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 50 14 22

   * - Macro
     - Place in lane ``l``'s column (lower left corner)
     - Orientation
     - Pin edge
   * - Row store
     - flush on the south core edge at the column's west side,
       x = 17.172 + 41.202 ``l``, y = 2.160
     - MY
     - east, facing the lane logic
   * - Bank
     - at the north core edge, 6 nm below it, at the column's east side,
       x = 50.014 + 41.202 ``l``, y = 69.464
     - MX
     - west, facing the accumulator

The bank's pins lie on its west edge, so it faces the accumulator in either
vertical orientation. It is flipped about its horizontal axis (MX), as in the
first floorplan. The pins span 0.10 to 25.73 um of its 28 um height, so the
flip does not change their access, and the 6 nm drop puts them on M4 tracks in
either orientation (design review R32). The core is
95.31 um tall, less than a row store and a bank one above the other (112 um),
so the two macros of a lane overlap in height from y = 69.46 to 86.16 um.
There the lane logic has 41.202 - 16.72 - 8.36 = 16.12 um of row, 13.96 um
between the halos. Each bank abuts the next lane's row store, and lane 3's
bank abuts the east strip, so no short row piece is left between them.

At each inner column boundary a bank and the row store that it abuts cover the
boundary from the south core edge to the north one. The three inner boundaries
are therefore closed to M1 to M4, and every net that crosses one runs on M6.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 14 16

   * - Edge
     - Ports and layers
     - Pins
     - Span (um)
     - Density (pins per um)
   * - West
     - ``md_in_*`` on M6 over the core height
     - 289
     - 95.4
     - 3.0
   * - West
     - ``fill_*`` on M4 at the middle, next to the FIFO
     - 34
     - 16.3
     - 2.1
   * - East
     - ``md_out_*`` on M6 over the core height
     - 289
     - 95.4
     - 3.0
   * - East
     - ``rq_*`` on M4 beside the east fence (y = 2.4 to 48.3 um), lane 0 south
     - 132
     - 45.9
     - 2.9
   * - North
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n`` on M5, over
       the ring fence (x = 182.3 to 195.3 um)
     - 68
     - 13.1
     - 5.2
   * - South
     - ``core_clk`` and ``scan_en`` at the middle, ``core_rst_n`` below the
       east strip, ``scan_*`` below their chains, on M5
     - 19
     -
     -

The track supply is 20.8 per um on M4 and M5 and 15.6 per um on M6, so no edge
uses more than a quarter of it. The ring pins take one M5 track in four, so
that all 68 stand over the ring fence. Bit ``i`` of ``md_in_data`` and bit ``i`` of
``md_out_data`` sit on the same M6 track, so that the bus runs straight
across. The middle of the south edge (x = 99.63 um) lies where lane 2's row
store begins (x = 99.58 um), so the core clock and scan enable pins go 3 um
clear of it into lane 1's logic, with ``core_clk`` at x = 94.67 um (design
review R11). The core reset pin stands at x = 190.7 um, below the ring fence
that holds its synchronizers.
The scan input and output of each core chain sit together below the chain's
part of the core, and those of chain 7, which serves the ring fence, below the
east strip (x = 188.3 um). At ``LANES = 3`` the
east edge has 388 pins.

Routing across the macros
^^^^^^^^^^^^^^^^^^^^^^^^^

M6 has 1,556 tracks over the die height. The 18 pairs of M6 power straps take
12 tracks each, which leaves 1,340. The table counts the wires that cross each
inner column boundary, with the configuration buses of Lane interface and the
configuration path in the ring fence, east of every lane.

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
   * - Configuration buses, with limit and hold to dispatch
     - 89
     - 125
     - 161
   * - Total
     - 451 (34%)
     - 520 (39%)
     - 589 (44%)

The data path alone takes at most 428 tracks (32%). The configuration buses
cross each boundary with 44 shared wires, 36 for each lane to the west of it
and the 9 limit and hold wires to dispatch, so the boundary between lanes 2
and 3 is now the tightest cut. The ring's 68 wires no longer cross any
boundary. The first fenced run (r09) routed globally with one overflowed gcell
edge, as release 1.0 did.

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
     - rails along every row, doubled on M2 for the vias up to M5
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M5
     - macro grid over each row store, on vias to its M4 rails
     - 0.12
     - 2.16
   * - M5
     - macro grid over each bank, on vias to its M4 rails
     - 0.12
     - 0.72
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8
     - straps
     - 1.6
     - 10.8
   * - M9
     - straps and supply pins
     - 1.6
     - 10.8

Signals stay on M1 to M7, and M8 and M9 carry power only. Outside the macros
the straps take about 7% of the M5 tracks, 14% of M6 and 13% of M7.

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
specification's 4 mW and nothing to the bank (design review R8). At 1000 MHz
the row store's 4 mW scales to 4.27 mW, and the 1000 MHz limits add 1.44 mW
to it. A bank draws
7.4 mA through 234 um2, which is 31.7 uA/um2, about ten times the block's
average of 3.3 uA/um2 and eight times a row store's. The banks are therefore
the worst spots of the grid, and each bank's macro grid has its M5 straps
three times as dense as a row store's. The steps below were estimated for a
stack with an M7 and an M9 pair centred over each bank, taking the platform's
resistances and no help from the neighbouring straps. The built grid has its
M7 to M9 straps on a regular 10.8 um pitch instead, so sign-off power and IR
decides the drop at the banks.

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
tenth of a bank's, and the same steps give a few millivolts (estimate). The
block's drop adds to that of the chip's grid up to its M9 pins, so the 3% is
shared out between the two levels. Sign-off measured 5.9 mV for the block in
run r06 (an estimate), 28% of the 21 mV, which leaves about 15 mV for the
chip's grid.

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
loads, of the leaf driver's own size, and the macro clock pins stay on the
undelayed side. A second buffer in the chain, as release 1.3 had, put 25 to 30
ps of clock that no two leaves share into every register path, which the
derates charged about 5 ps of setup. The lead must measure about 45 ps at FF.
At SS it is about twice that, which it takes from the flop-to-macro paths
(short address and data wires with large slack) and gives to the
macro-to-flop paths. The tree builder ignores clock latency set on pins, which
is why the lead is built after the tree and not asked of it. Each macro gets a
buffer at its clock pins and a second one at the driver of the tree net that
it hangs on, so that the long wire to the macro does not load the tree. Every
tree net above the macro's leaf and every size of the two buffers is tried,
and the pair nearest a lead of 46 ps at FF is kept; routing took 1 to 2 ps of
the lead in trials, so the routed layout lands near 45 ps. The window is 40 to
50 ps, since the row stores' write data from the configuration unit pay the
lead at SS.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Hold buffers
     - Estimate
   * - Scan shift paths, at the kit's ratio of one buffer to 3.6 scan flops
       (4,866 flops)
     - 1,350
   * - Functional flop-to-flop paths without logic (delayed copies,
       pipeline shifts)
     - 500
   * - Margin, including macro inputs that the lead does not cover
     - 650
   * - Budget
     - 2,500 (150 to 180 um2, under 1% of the core)

The flow's constraints leave ``scan_en`` free, so that the shift paths get
their hold repair. The placer gets soft blockages in front of each macro's
pin edge, 2.16 um deep at a row store and 3.73 um at a bank (286 um2 a lane),
so that five buffers on every macro input would fill them to half. They keep
the global placement out of the space where hold buffers for the macro inputs
must go.

Spare cells
-----------

The block carries clusters of spare cells so that a late fix can be made in
metal alone. They are placed at detailed placement (stage ``7_dpl``), before
the clock tree and routing, and stay where they are placed for the rest of
the flow.

Each cluster holds one scan flop, nine gates and two ties, all RVT and of
size x1 or larger:

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Cell
     - Count
     - Inputs
     - Use
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - CLK on its clock's tree, D, SI and SE low
     - register, on ``core_clk`` or ``ring_clk``
   * - ``NAND2x1_ASAP7_75t_R``
     - 1
     - A, B high
     -
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - A, B low
     -
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - A1, A2 high, B low
     -
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - A1, A2 low, B high
     -
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - A, B low
     -
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - A1, A2 high, B1, B2 low
     - mux with the AOI22 or the inverter
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - A1, A2 high, B1, B2 low
     - inverting mux
   * - ``INVx2_ASAP7_75t_R``
     - 1
     - A low
     - select inverter, or Q from the flop's QN
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - A low
     - buffer for a long or loaded net
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - none
     - ties of the cluster

The ASAP7 kit has no mux cell, so a 2:1 mux is built as an AO22 (or AOI22)
with the cluster's inverter on the select. One cluster is 5.45 um of row
(1.47 um2).

Every input is tied to the value that does not control the output: high
within an AND term, low within an OR term, and the second term of a
two-level cell so that it lets the first term through. A fix that uses fewer
inputs than the cell has then rewires only the pins it uses. Each cluster has
one TIEHI and one TIELO, which drive 9 and 16 pins of their own cluster and
nothing else. Outputs are left open.

Count and spread
^^^^^^^^^^^^^^^^

A fence gets one cluster for every 400 of its standard cells at detailed
placement, repair buffers included, and at least one for each clock of its
registers. Where a fence has registers of both clocks, the flops are shared
in proportion to their register counts. The ``md_stage2`` region is not a
fence and gets no spares.

The fence's outline is cut into a grid of tiles of about its own shape, and
the clusters take tiles spread evenly over those that have rows. A cluster is
placed at the roomiest spot near the middle of its tile, away from macros and
from the soft keep-outs in front of macro pins, which are left to hold
repair. The rules below are checked on the final layout by ``make
spare-check``:

* Each fence holds exactly its planned count of every spare kind, and of
  spare flops on each clock.
* Every spare lies whole inside its own fence.
* Every cell lies within 5 um of its cluster's centre (``SPARE_RADIUS``).
* Cluster centres of one fence are at least 5 um apart (``SPARE_SPACING``).
* A fence with two or more clusters has cluster centres in both halves of
  its longer side.
* Every spare is fixed (``LOCKED``, written as ``FIXED`` in DEF) and keeps
  its master.
* Every flop's clock pin hangs on an ungated leaf of its clock's tree.
* A spare that the list of used spares does not name (see Used spares below)
  keeps every other input on a tie of its own cluster and its output open,
  and its ties drive pins of their own cluster alone.

The final layout of release 1.5 (run r22) has 55 clusters:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - Fence
     - Cells at placement
     - Clusters
     - Flops by clock
     - Closest clusters (um)
   * - west
     - 1,524
     - 4
     - 4 ``core_clk``
     - 12.96
   * - lane0
     - 4,348
     - 11
     - 11 ``core_clk``
     - 9.11
   * - lane1
     - 4,699
     - 12
     - 12 ``core_clk``
     - 10.80
   * - lane2
     - 4,556
     - 11
     - 11 ``core_clk``
     - 6.53
   * - lane3
     - 4,386
     - 11
     - 11 ``core_clk``
     - 10.73
   * - east
     - 988
     - 2
     - 2 ``core_clk``
     - 25.92
   * - ring
     - 1,794
     - 4
     - 2 ``core_clk``, 2 ``ring_clk``
     - 12.94
   * - Total
     - 22,295
     - 55
     - 53 ``core_clk``, 2 ``ring_clk``
     -

This is 660 cells in the final layout. No cell lies more than 1.91 um from
its cluster's centre.

Status
^^^^^^

The spares are legalized once, with the rest of stage ``7_dpl``, and locked
at once. Later legalization, repair, tree building and Vt recovery leave
locked cells where they are. The gates, ties and tie nets are also
``dont_touch``, so repair neither buffers nor resizes them. The flops are not
``dont_touch``, because the flow's lead buffers are inserted in front of
every register clock pin, and an insertion in front of a ``dont_touch`` flop
stops the stage. Vt recovery skips locked and ``dont_touch``
cells, so every spare stays RVT. The spares count as cells in the Vt mix.
Sign-off's structure check passes with them in the layout, so the
configurations list none of them.

Clock
^^^^^

A spare flop's clock pin is joined to its clock port's net before the tree is
built, so the tree builder hangs it on a leaf like any register. With the
clock pin on a tie, ``check_setup`` reports an unclocked register, which the
flow check and sign-off's ``constrained`` check fail. The flops add one clock
pin a cluster to the tree, and take part in the mean register arrival from
which the port budgets count.

Use in a metal-only fix
^^^^^^^^^^^^^^^^^^^^^^^

* The flop's clock needs no change. Its D pin is cut from the tie and joined
  to the fix's logic. Its output is QN; the cluster's inverter gives Q.
* Every used flop joins a chain of its own clock by rewiring one link. The
  pin that starts the link after a chain flop (the next flop's SI, or the
  input of the link's first buffer) is cut from that flop's QN and joined to
  the spare's QN, and the spare's SI takes the chain flop's QN. The spare's
  SE is cut from the tie and joined to the chain flop's ``scan_en`` net. The
  chain grows by one flop and one inversion, so the shift bench and the test
  patterns take the new length. The link is chosen so that its next flop is
  clocked no later than the spare, ahead of any hold buffer on the link
  (design review E3).
* An unused gate input stays on its tie, which already holds it at the
  value that lets the used inputs through.
* The XOR2 is best left unused. The FF library that the flow reads lacks its
  arcs from A to Y, so the flow cannot time a path through that input at FF.

Used spares
^^^^^^^^^^^

Every spare that a metal-only fix uses is listed in ``flow/used_spares.txt``,
one a line, with its instance name first and a short note of its use after
it. A ``#`` starts a comment, and blank lines are skipped. The layout of
release 1.5 uses no spare, and the list has no entry.

The make variable ``USED_SPARES`` names the list, and make passes it to the
spare check, the scan trace and the floorplan check when they run on the
final stage. A stage before it uses no spare and is checked against an empty
list. The floorplan check therefore judges the placed design in CI with an
empty list and is run again on the final stage (``make check
FLOORPLAN_STAGE=13_vt``, which ``make signoff`` also runs). Each check fails
on a list that cannot be read, on a line without a use after the name, on a
name listed twice and on a name that is no spare cell of the layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule for the listed spares
   * - ``make spare-check``
     - A listed gate drives a load and has at least one input off its
       cluster's ties. A listed flop has D and SE off the ties and QN driving
       a load, and its clock pin stays on its leaf. A listed tie drives a pin
       outside its cluster.
   * - Scan trace (``make scan-flush``)
     - A listed flop sits on exactly one chain, and the other flops of that
       chain are on its clock. A spare flop that is not listed is on no
       chain.
   * - ``make check``
     - A listed flop sits in exactly one chain, of its own clock. A spare
       flop that is not listed is in no chain.

Each check is also run on the final layout with one NAND2 and one flop of
cluster ``lane0_3`` rewired as a fix would, without routing. It must pass
with a list of the two and fail with a list that leaves out the flop, and it
must fail when unused spares are listed.

Layout revision
---------------

``INFO`` bits 19:16 hold the layout revision, which every metal-only fix
raises so that software can tell a fixed layout from its base (Limber-SKE
interface, section Address map). It reads 2 from release 1.5, on both
layouts. The configuration unit
takes it from the wrapper ``layout_revision`` (``u_config_unit.u_revision``),
whose parameter ``VALUE`` is set in ``config_unit.sv``. The wrapper holds one
``TIEHIx1_ASAP7_75t_R`` (``u_tie_high``, pin H) and one
``TIELOx1_ASAP7_75t_R`` (``u_tie_low``, pin L), and each revision bit is the
tie-high net where its bit of ``VALUE`` is 1 and the tie-low net where it is
0.

Synthesis keeps both cells and does not take their outputs for constants
(``dont_touch`` on the TIE cells), so each bit keeps a load pin of its own,
an A3 pin of an AO32 in the data logic of ``value_q[19:16]``. Revision 2
(``0010``) has bit 17's pin on the tie-high net and the pins of bits 16, 18
and 19 on the tie-low net. Any value from 0 to 15 can then be set in metal
by moving load pins between the two nets, with no spare cell (see Metal-only
fixes).

The floorplan finds both cells by query and fixes them side by side in the
middle of the ring fence, with their nets ``dont_touch``. After global
placement, detailed placement moves them to the mean position of their four
load pins, legalizes them inside the ring fence and fixes them there, so that
a metal fix routes short tie nets. In the final layout of release 1.5 they
stand at (188.7, 90.7) and (189.3, 90.7) um, beside their loads. Fixed in the middle of the
fence they had stood 17 to 19 um from the loads (design review B10).

``make revision-check`` (``checks/revision_check.tcl``) holds the final
layout to ``LAYOUT_REVISION`` in ``flow/config.mk``, and CI and ``make
signoff`` run it. The layout fails unless every rule below holds.

* Both ties are there with their masters, fixed and inside the ring fence.
* Nothing but the revision bits' load pins hangs on the two tie nets, and
  neither net reaches a port.
* Each of bits 19:16 has exactly one load pin on a tie net, on the net that
  ``LAYOUT_REVISION`` gives, and that pin reaches its own ``value_q`` bit,
  and no other, through combinational cells.
* ``LAYOUT_REVISION`` lies in the layout's own range (``REVISION_RANGE``),
  and that range meets the other layout's (``OTHER_REVISION_RANGE``) only at
  the base revision.

Both layouts read revision 2, their base, so the revision alone does not
tell them apart. Software reads it together with the chip's identity, since
the chip that carries a layout knows which one it is. Later metal-only fixes
draw from separate ranges, so that a fixed layout's revision also names its
layout, and 0 and 1 belong to earlier releases. A range is set as the base and the span of
fixes above it (``2 9-15``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Base revision
     - Metal-only fixes
   * - Released
     - 2
     - 9 to 15 (the revision trial sets 13)
   * - Compact
     - 2
     - 3 to 8

The check must also fail twelve broken copies: a pin moved to the other tie
net, a pin left open, a pin on a new tie cell, a tie removed, a tie of
another threshold voltage, a foreign pin on a tie net, one pin shared by two
bits, a tie moved out of the fence, the good layout against the wrong value,
the good layout at a revision of the other layout's range, both layouts given
the same range, and a layout that is not there.

Metal-only fixes
----------------

A metal-only fix is a gate list applied to a copy of a routed stage. Each
line joins one pin of a cell to a net, as cell, pin and net separated by
blanks, and a ``#`` starts a comment. A net that does not exist yet is made.
A spare's pins may go to any net, while any other cell may only have an
input moved. Every cell keeps its master, place and orientation, and only
wires and vias change.

The stage runs outside the default build::

  make metal-fix METAL_FIX_GATES=LIST

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Variable
     - Use
     - Default
   * - ``METAL_FIX_GATES``
     - the gate list, which must be given
     -
   * - ``METAL_FIX_BASE``
     - the routed stage that the fix starts from
     - ``13_vt``
   * - ``METAL_FIX_STAGE``
     - name of the new stage and of its folder
     - ``14_metal``
   * - ``METAL_FIX_HOLD``
     - 1 holds every net that the list does not touch
     - 1

The base stage's database and DEF are copied into
``build/metal_fix/STAGE/``, so the base stage is only read, and the new
stage's database, DEF, netlist and parasitics are written there. The stage
(``flow/metal_fix.tcl``, ``flow/metal_fix.mk``) takes three steps.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Step
     - Work
   * - connect
     - Records every cell's master, place, orientation and ``dont_touch``.
       Applies the list, clearing ``dont_touch`` on each cell and net that it
       touches, because the database refuses to move a pin of a kept cell.
       Removes the wires of every touched net and writes the connected DEF.
       Without holding, the router then routes the touched nets on the whole
       database, as release 1.4's stage did.
   * - route
     - With holding only. A scratch session reads the connected DEF and turns
       every routed net that the list does not touch into special wiring of
       the same shapes, so that the router treats it as fixed metal and
       routes the touched nets alone. The scratch database is thrown away,
       because the held nets cannot be made ordinary again.
   * - finish
     - Splices the touched nets' wiring from the scratch route into the
       connected DEF, reads the result, restores ``dont_touch``, compares
       every net's wiring with the base stage's DEF, runs the router's rule
       check, extracts and times both corners.

The stage stops on any of these:

* an empty list, a line that is not cell, pin and net, a missing cell or pin,
  a pin other than an input on a cell that is not a spare, or a supply net
* a touched net with two drivers, or with loads and no driver, which is how
  a misspelt net name shows
* a cell added, removed, resized or moved
* with holding, a net outside the list whose wiring differs from the base
  stage's
* a routing violation left after the route

In either mode the nets routed again beyond the list are written to
``reports/STAGE_rerouted.txt`` in the stage's folder.

Holding answers release 1.4's open point, where the router ripped up and
routed again about 150 nets that its list did not touch, 329 in all (design
review E5). On a test list of 209 spare inputs on the first layout of the
folded RTL, which is not committed, both modes touched 315 nets:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Route
     - Untouched nets routed again
   * - Incremental, without holding
     - 16
   * - Held
     - 0

``make metal-fix-test`` runs on the revision trial's folder and feeds the
stage eight bad inputs, each of which must stop it: a missing cell, an
undriven net, a net with two drivers, a tie's output moved, an empty list, a
revision above 15, a cell whose master changed, and a moved wire of a held
net.

``make revision-gates REVISION_VALUE=N`` (``flow/revision_gates.tcl``)
writes the gate list that sets the layout revision to N on the base stage, as
``build/metal_fix/STAGE/revision_N.txt``. It traces back from the D pin of
each ``value_q`` bit 16 to 19 through combinational cells to its one pin on a
tie net, and moves each pin that stands on the wrong net. A bit without
exactly one such pin stops it.

Revision trial
^^^^^^^^^^^^^^

``make revision-trial`` raises the revision from 2 to 13 (``1101``) on a
copy of the final stage, as stage ``14_revision``, and judges the result.
Thirteen moves every bit, and one of them from high to low, so that a bit
whose constant synthesis had absorbed would show (design review B2). The
trial is not released.

#. The revision gates for 13 are written and applied by the metal-fix stage
   with holding.
#. Sign-off runs ``signoff/skew_engine_1000_metal.toml`` with ``--only
   frozen,goals,placement,bench,routing``. Its ``[frozen]`` starts from the
   copy of the base stage (Limber-SKE integration notes, section Frozen
   comparison).
#. The bench's ring run reads ``INFO`` on a netlist written from the trial.
   It must pass with a copy of the model at 13 and fail on the ``INFO`` reads
   with the model as committed.

Run r23 made the trial on the final layout of release 1.5, with the results
below. The revision check, run on the trial's layout with ``LAYOUT_REVISION``
at 13, passes it as well.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Trial (r23)
   * - Gate list
     - 4 pins moved: bit 16 (``_26559_/A3``) low to high, bit 17
       (``_26566_/A3``) high to low, bits 18 and 19 low to high
   * - ``frozen``
     - 7 of 7 items pass
   * - ``goals``
     - 9 of 9, with 0 cells added, removed, resized and moved
   * - ``routing``
     - 6 of 6
   * - Nets routed again
     - 2, the two tie nets, and none beyond the list
   * - Ring run, model at 13
     - ``INFO`` reads ``0x000d0104``, passes
   * - Ring run, model at 2
     - fails with "INFO reads 000d0104, expected 00020104"

Saturation status ECO
---------------------

Release 1.4 added the saturation status to release 1.3's routed layout in
metal alone. Its gate list was applied by stage ``14_status`` to release
1.3's final stage ``13_vt``. It connected 81 spare cells, 12 of them flops,
and moved 22 input pins of existing cells onto the spares' outputs, with no
cell added, removed, resized or moved. The RTL, model and benches of release 1.4
were patches on copies of release 1.3's, so that the flow still built
release 1.3's layout as the fix's base.

The plan had two registers a lane, the registered saturation test and the
flag. Release 1.3's netlist had no single net that carried the test.
Synthesis had built the saturate-up and saturate-down selects separately,
each as a small buffer tree that drives the 48 result muxes of the
accumulate loop, and bit 47 of the sum before the select was not a net
either. Each raw test therefore took a spare flop of its own, and release 1.4
had three registers a lane (design review B6).

The test ends the accumulate loop, the block's closest class at 1000 MHz,
and no cell could be resized in metal. Each raw flop therefore took its D
pin straight from a leaf of its select's buffer tree, with no gate in front
(design review E1). A spare flop hangs on an ungated leaf, so the raw flops
loaded at every edge. The flag's flop followed one edge later, behind spare
gates that held the core reset.

Fold
^^^^

Release 1.5 folds the fix into the design and lays the block out again.
``rtl/``, ``model/``, ``tb/skew_engine_tb.sv``, ``tests/reset_stop_tb.sv``
and ``design.json`` are release 1.4's patched copies, with one change beyond
the patches: the revision comes from the wrapper ``layout_revision`` and
reads 2 (see Layout revision), and the model's ``LAYOUT_REVISION`` is 2.
The locked bench is byte for byte release 1.4's patched bench. It takes
every ``INFO`` value from the model (``INFO_VALUE``) and holds no revision of
its own (design review B1). The fold keeps the three registers a lane, so
that its RTL stays the one that release 1.4 proved and signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Against release 1.4's patched RTL
     - Equivalence checker
   * - Folded RTL with the wrapper's ``VALUE`` at 1, synthesized
     - EQUIVALENT, registers free, ``scan_en`` held at 0, the 8 macros
       compared at their pins
   * - Folded RTL at revision 2
     - exactly two differing points, ``value_q[16]`` and ``value_q[17]``
       (``INFO`` bits 16 and 17)

After that proof the raw registers joined the stage 3 gated group, which is
not proved (see Saturation status). The status logic is now synthesized with
the rest, and the spare cells are placed again with none used. Release 1.4's
configurations, patches, gate list and list of used spares left the
repository with the fold, because they apply only to release 1.3's RTL.

Compact layout
--------------

The compact layout is a derivative of release 1.5 for a smaller slot of the
same shape and neighbours: the gateway to the west, the quote engine to the
east and the ring to the north. It lays the released netlist out at 64%
starting utilization instead of 54%, with the same data flow, fences, pin
edges and orders. Its outline is our own figure, beside the requirements. The
requirements' outline binds the released layout, which keeps it and stays the
taped-out database, and every other target of the requirements binds both
layouts. The sign-off configurations are ``skew_engine_compact`` (937.5 MHz)
and ``skew_engine_compact_1000`` (1000 MHz), with the limits of release 1.5's
grades except the outline goal.

Settings
^^^^^^^^

One set of scripts builds both layouts, and ``LAYOUT`` on make's command line
picks one (``released`` by default, or ``compact``). Each layout has its own
build folder (``build/skew_engine``, ``build/skew_engine_compact``), and the
compact one copies the released one's synthesized netlist, so the two start
from the same 21,149 cells. Every coordinate below follows from the outline,
the macros' sizes and the units' areas by the rules of the Floorplan section.
No script or coordinate table is copied for a layout. The layouts differ in
these settings only:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Setting
     - Released
     - Compact
     - Used by
   * - ``LAYOUT_NAME``
     - ``skew_engine``
     - ``skew_engine_compact``
     - build folder, sign-off configurations
   * - ``CORE_UTILIZATION``
     - 54
     - 64
     - floorplan, floorplan check
   * - ``CORE_ROWS``
     - 353
     - 325
     - floorplan, floorplan check
   * - ``OTHER_CORE_ROWS``
     - 325
     - 353
     - floorplan check's outline case
   * - ``MD_PINS_BELOW_BANKS``
     - 0 (market data over the core height)
     - 1 (market data below the banks)
     - floorplan
   * - ``SPARE_BIN_ROWS``
     - 8
     - 4
     - spare placement
   * - ``GRT_SETUP_REPAIR_OPTIONS``
     - none
     - the repair of failing paths' cells only
     - global route stage
   * - ``EXTRACTED_REFERENCE``
     - 0
     - 1
     - ECO and Vt recovery stages
   * - ``REVISION_RANGE``
     - 2 and 9 to 15
     - 2 and 3 to 8
     - revision check

A flow change made for the compact layout must either leave the released
layout's final DEF equal to release 1.5's checksum, which ``make signoff``
checks, or be a setting that the compact layout takes and the released layout
keeps as taped out. The spare placement's fallback (see Channel between row
store and bank) only acts where the released layout's clusters found no spot,
and the ring pins' M7 fallback only where a ring fence is narrower than its
pins need, so neither changes the released layout. Each setting in the table
is explained where it is used below and in Closure of the compact layout.

Outline
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Released
     - Compact
   * - Cells with scan flops, and macros
     - 3,518 + 6,554 um2
     - 3,518 + 6,554 um2
   * - Core area at the starting utilization
     - 18,652 um2 at 54%
     - 15,738 um2 at 64%
   * - Core height for W = 2H with 2.16 um margins
     - frozen at 353 rows
     - 87.63 um, rounded up to 325 rows
   * - Core
     - 194.94 x 95.31 um, 54.2%
     - 179.82 x 87.75 um, 63.8%
   * - Die
     - 199.26 x 99.63 um (19,852 um2)
     - 184.14 x 92.07 um (16,954 um2)

The compact die is 14.6% smaller. The locked limits allow one row either way
(16,850 to 17,060 um2), and the floorplan check holds the compact layout to
325 rows at 64% and fails it at 353, as it holds the released layout to 353
at 54% and fails it at 325.

Strips, columns and fences
^^^^^^^^^^^^^^^^^^^^^^^^^^

The strips keep their least width of 15 um, which both still take, because
their own cells would need about 5 um. The columns take the rest:
(179.82 - 2 x 15.012) / 4 = 37.449 um, rounded down to 693 sites (37.422 um),
and the east strip takes the remainder of 15.120 um. Each row store (16.72 x
84.00 um) stands flush on the south core edge at its column's west side with
its pins facing east, and each bank (8.36 x 28.00 um) at the north edge at its
column's east side with its pins facing west, lowered onto the M4 tracks as in
the released layout.

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 28

   * - Fence
     - x (um)
     - y (um)
     - Rows, and use at the floorplan
   * - West
     - 2.160 to 17.172
     - 2.160 to 89.910
     - 1,226 um2, 348 um2 of cells (28%)
   * - Lane ``l``
     - 17.172 + 37.422 ``l`` to 54.594 + 37.422 ``l``
     - 2.160 to 89.910
     - 1,436 to 1,499 um2, 655 to 659 um2 of cells (44 to 46%)
   * - Ring
     - 166.860 to 180.360
     - 37.800 to 89.910
     - 673 um2, 351 um2 of cells (52%)
   * - East
     - 166.860 to 180.360
     - 2.160 to 37.800
     - 481 um2, 86 um2 of cells (18%)
   * - Market-data stage 2
     - 180.360 to 181.980
     - 2.160 to 89.910
     - 142 um2, 106 um2 of cells (75%)

Cell areas count every flop at its scan flop's size, and a lane's rows
include its two soft blockages (286 um2). A lane's rows are 45% used at the
floorplan, against 31% in the released layout (2,062 to 2,134 um2 of rows).

Channel between row store and bank
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A row store reaches y = 86.16 um and a bank starts at y = 61.88 um, so the two
overlap for 24.3 um, where the accumulator meets the bank's pins. Between
their halos the channel's row pieces are 10.18 um long (released layout 13.96
um). The soft blockages in front of the pins reach 2.16 um from the row store
and 3.73 um from the bank, halos included, which leaves 6.45 um of free row
between them (released layout 10.2 um). Every row
piece, in the channel and elsewhere, gets a tap cell at each end from the
end caps of tap insertion. The compact floorplan has 1,720 row pieces, 694 of
them under 14 um, and none lacks a tap at either end (run r25). The floorplan
check holds that for every piece.

Spare clusters are placed in tiles spread over each fence, each at a spot of
three by three bins clear of macros and soft blockages. Bins of 8 rows (2.16
um) make a spot 6.48 um wide, which the 6.45 um of free channel cannot hold,
so no compact cluster could stand in the upper third of a lane, beside the
accumulators and saturation flags. The compact layout's bins are therefore 4
rows (``SPARE_BIN_ROWS``). In a compact column some tiles' spots all lie
within ``SPARE_SPACING`` of the clusters placed before them, and such a
cluster then takes the roomiest clear spot of its whole fence.

Market-data stage 2 and the ring pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The stage 2 slice is sized for its synthesized cells (85 um2) at 60%, which
gives 1.620 um (30 sites) over the compact core height (released layout
1.512 um). Once the scan swap replaces its flops, its 106 um2 fill 75% of its
rows (released layout 73%). The ring fence takes the east strip less that
slice, 13.500 um, and the 68 ring pins at one M5 track in four (0.192 um)
need 13.056 um, so all stand over the fence on M5. Where a fence is narrower
than that, the floorplan puts every second ring pin on M7 over the same span,
and stops if even that does not fit. The floorplan check confirms that every
ring pin stands over the ring fence, on M5 or M7.

Pins
^^^^

The pins keep their edges, layers and orders. Spans and pitches are those of
the compact floorplan (run r26), with the released layout's pitch beside them.
The pins are spread evenly over their span, each on the nearest free track,
so the pitch of a group steps between two track counts and the table gives the
smallest.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 20 20

   * - Edge
     - Ports and layer
     - Pins
     - Span (um)
     - Pitch (um), compact and released
   * - West
     - ``md_in_*`` on M6 below the banks
     - 289
     - 2.13 to 61.33
     - 0.192 and 0.320
   * - West
     - ``fill_*`` on M4 at the middle
     - 34
     - 37.88 to 54.20
     - 0.48 and 0.48
   * - East
     - ``md_out_*`` on M6, each bit at its ``md_in`` bit's height
     - 289
     - 2.13 to 61.33
     - 0.192 and 0.320
   * - East
     - ``rq_*`` on M4 beside the east fence, lane 0 south
     - 132
     - 2.41 to 37.55
     - 0.240 and 0.288
   * - North
     - ring ports on M5 over the ring fence
     - 68
     - 167.10 to 180.16
     - 0.192 and 0.192
   * - South
     - ``core_clk``, ``scan_en``, ``core_rst_n``, ``scan_*`` on M5
     - 19
     -
     -

The west edge carries 323 pins and the east 421 over 92 um. The east edge's M4
pins take one track in five. The market data takes one M6 track in three or
four from the core's south edge to the banks' halo, and leaves the band of the
banks to the configuration buses (see Routing across the macros below).

Routing across the macros
^^^^^^^^^^^^^^^^^^^^^^^^^

M6 has about 1,438 tracks over the compact die's height. The 17 pairs of M6
straps take 12 tracks each, which leaves about 1,234. The wires across each
inner column boundary are those of the released layout (see Routing across the
macros), so the shares rise:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cut
     - Lanes 0 and 1
     - Lanes 1 and 2
     - Lanes 2 and 3
   * - Wires
     - 451
     - 520
     - 589
   * - Share of the free M6 tracks, compact
     - 37%
     - 42%
     - 48%
   * - Share, released layout
     - 34%
     - 39%
     - 44%

The market data and the broadcast still run straight across on M6. Detailed
routing starts only with no overflow after global routing.

Over a bank M6 is the only horizontal layer. In the band of the banks, from
y = 61.88 um to the core's north edge, it also carries the lanes'
configuration read buses (``cfg_read_q``) and their repeaters east to the
configuration unit at the north end of the ring fence. With the market data
spread over the whole core height, as in the released layout, the first
global route of run r25 ended with 2 tracks of overflow on 2 gcell edges
(released layout 0). Both lay in the top row of gcells, in the margin above
the banks and over their tops, and carried horizontal wires of those buses.
A run of 100 router rounds without an early end left the same 2, and a
routability-driven placement gave exactly the same placement. The route had
8.4% of the die above 100% of what detailed routing can fill (released layout
5.6%), the worst at lane 2's bank pins, (120.8, 84.4) to (123.1, 86.6) um at
122%.

The compact layout therefore puts the market-data pins below the banks
(``MD_PINS_BELOW_BANKS``). The bus keeps its order and runs straight across
below the banks, and the band of the banks is left to the configuration
buses. In run r25 a trial with that change alone had an overflow of 1, at the north end
of the ring fence's west edge over bank 3's corner. With every setting of the
compact layout the first global route of run r26 has no overflow. The
incremental route after the stage's repair reports one gcell edge one track
over its adjusted capacity with free tracks beside it, a kind of line that the
released layout's rounds also show. On the congestion map of that first route
151 gcells are at or over 100% of their unblocked tracks (released layout
121), and the worst is 162% horizontal at bank 3's west edge (158.5, 86.6 um),
against the released layout's 129% at bank 1.

.. image:: ../runs/r26_congestion.png
   :width: 600
   :alt: Congestion map of the compact layout's first global route in run r26, each gcell coloured by its share of the unblocked tracks, with the gcells at or over 100% marked

Clock tree of the compact layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree stage is the released layout's, with the same aims (see Clock tree
and Closure at 1000 MHz): each lane's gated groups within 10 ps of each other
at SS, every bank and row-store lead 40 to 50 ps at FF, and sign-off's
register skew no worse than release 1.2's 51.2 ps. Groups, leads and skew are
taken over all registers.

In run r25 the tree met both aims, with the lane groups 3.7, 4.7, 5.2 and 3.7
ps apart at SS and the leads 44.5 to 49.7 ps at FF, but its register skew was
44.0 ps at SS and 28.3 ps at FF over 4,546 registers. Row store 2 had the
highest lead, 49.7 ps. The clock report written before the stage's repair read
51.1 ps for it, because its buffer pair hung on the root net, the highest net
that it can take. The trial of run r25 with the market data below the banks
gave a skew of 30.6 ps at SS, and the closed layout of run r26 has 24.0 ps.

.. list-table:: Lane groups and macro leads of run r26, with the released layout's groups in parentheses
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (ps)
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - Groups apart at SS, tree stage
     - 3.8 (4.2)
     - 3.2 (5.0)
     - 4.1 (5.7)
     - 4.4 (5.5)
   * - Groups apart at SS, after routing
     - 5.2 (9.8)
     - 4.2 (7.6)
     - 3.7 (6.7)
     - 8.8 (7.5)
   * - Bank lead at FF, tree stage
     - 44.9
     - 45.7
     - 45.6
     - 45.5
   * - Row-store lead at FF, tree stage
     - 44.7
     - 45.1
     - 44.9
     - 44.8
   * - Bank lead at FF after routing, ``wclk`` / ``rclk``
     - 46.2 / 45.5
     - 44.7 / 45.3
     - 46.7 / 46.0
     - 44.0 / 43.4
   * - Row-store lead at FF after routing
     - 48.4
     - 45.2
     - 44.0
     - 40.6

The figures after routing come from ``make clock-report`` on the final stage
with its extraction, and the released layout's are those of run r24. Every
lead stays inside 40 to 50 ps after routing, where the released layout has
row store 0 at 50.7 ps and bank 1 at 41.3 and 40.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Register skew of ``core_clk``
     - Compact (r26)
     - Released (r24)
   * - Tree stage, SS and FF
     - 24.0 and 19.3 ps
     - 33.2 and 23.9 ps
   * - After routing, SS (clock report)
     - 28.6 ps
     - 36.0 ps
   * - Sign-off at 1000 MHz
     - 31.3 ps
     - 36.5 ps

Power grid and IR drop
^^^^^^^^^^^^^^^^^^^^^^

The grid keeps the layers, widths and pitches of Power grid and shrinks with
the die. The compact die takes 17 M9 straps of each rail, each a supply pin,
against 18 in the released layout, and 17 pairs of M6 straps. Sign-off's power
and IR drop at 1000 MHz (run r26) give:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at 1000 MHz (estimates)
     - Compact (r26)
     - Released (r24)
   * - Power at the workload
     - 45.55 mW
     - 45.73 mW
   * - Static drop on VDD
     - 5.85 mV (0.835%), worst at bank 3 (162.68, 75.96 um)
     - 6.29 mV (0.90%), worst at lane 0's bank
   * - Static drop on VSS
     - 5.43 mV (0.776%)
     - 6.1 mV (0.87%), worst at lane 1's bank
   * - M9 supply pins a rail
     - 17
     - 18

The 3% a rail is shared between the block and the chip's grid. The block's
share is 6.3 mV on VDD and 6.1 mV on VSS at 1000 MHz (Limber-SKE integration
notes, section Power and IR drop). The compact layout stays within that
share, so the chip's part of the budget is the same for both layouts. As on
the released layout, the drop is static and rests on the macros'
typical-only views.

Closure of the compact layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The compact layout closes at 1000 MHz with release 1.5's netlist and scripts.
Beside the market data below the banks, three settings decide it: spare
spots of 4-row bins, a global-route repair of the failing paths' cells only,
and constraints read on the stage's extraction in the ECO and Vt recovery
stages. The flow's timer at SS reads, in run r26:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Clock tree (``8_cts``)
     - +34.5
     - +7.5
   * - Global route (``9_grt``)
     - +21.9
     -
   * - Final (``11_final``)
     - +35.1
     -
   * - ECO (``12_eco``)
     - +35.1
     -
   * - Vt recovery (``13_vt``)
     - +36.6
     - +7.8

Detailed routing ends with no violation.

Spare placement
"""""""""""""""

In run r25 spare placement first stopped on lane 0::

  no spot for spare cluster 10 of lane0 clear of the others

Every spot of that cluster's tile lay within ``SPARE_SPACING`` of a cluster
placed before it. Such a cluster now takes the roomiest clear spot of its
whole fence (see Channel between row store and bank). The released layout's
clusters all find a spot in their tile, so its DEF does not change. With
bins of 8 rows no spare flop of lane 0 stood above y = 57 um. With bins of 4
rows (``SPARE_BIN_ROWS``) they stand from y = 5.7 to 87.8 um, and clusters
also stand beside the accumulators.

The closed layout has 660 spare cells in 55 clusters, one for every 400 cells
of a fence, and uses none.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Clusters
     - West
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - East
     - Ring
   * - Compact (r26)
     - 3
     - 11
     - 12
     - 11
     - 11
     - 3
     - 4
   * - Released (r24)
     - 4
     - 11
     - 12
     - 11
     - 11
     - 2
     - 4

Global-route repair
"""""""""""""""""""

In run r25 the worst path before the global route's repair missed by
105.0 ps. It runs inside the fill FIFO, from ``u_fill_fifo.count[0]`` to
``count[4]``, launched at 357.8 ps and captured at 301.9 ps at SS, 56 ps
apart. The repair of the whole design met it (+36.8 ps after its first step),
but then sized the whole design for area and ended at +18.0 ps, with 2,526
cells resized, 2,093 of them in Vt. Restricted to the failing paths' cells, the repair changes
only the cells of the failing paths, and it ended at +26.4 ps with 17 cells
resized. The compact layout takes that option (``GRT_SETUP_REPAIR_OPTIONS``).
The released layout meets its margin at this stage, runs no repair and keeps
no option. In run r26 the stage reads +21.9 ps, above its margin of 5 ps, so
no repair ran.

Flow timer on the fill ports
""""""""""""""""""""""""""""

Release 1.5's flow timer read the fill inputs about 9 ps better than
sign-off, which is why Vt recovery keeps 40 ps of setup (see Closure at
1000 MHz). The port budgets count from a reference register that
``at_mean_arrival`` picks once, when the constraints are read: the register
whose arrival midway between early and late lies nearest the mean at every
corner loaded at that moment. The input delay then counts from that
register's late arrival. The flow read the constraints right after loading the
database, before the extraction and with both corners defined. Without wires
it picked ``u_fill_fifo.g_entry[1].entry_data[10]``, whose late arrival on the
extracted layout is 319.21 ps at SS. Sign-off reads its SPEF first with one
corner, and picks ``g_lane[1].u_lane.bc_qty[9]`` at 328.16 ps. The mean has
287 registers within 0.5 ps of it, but their late arrivals spread from about
325 to 334 ps, so the pick moves every port budget by several ps.

``load_extracted_corners`` therefore reads the libraries, the database, the
RC settings and the stage's SPEF, defines the slow corner, reads the
constraints and only then defines the fast corner. The ECO and Vt recovery
stages of the compact layout load their design this way
(``EXTRACTED_REFERENCE``), and ``make path-classes`` reads the SPEF before the
constraints on both layouts. The released layout keeps the reading that it
was taped out with, so that its final DEF stays release 1.5's.

.. list-table:: Ten worst port paths from ``fill_valid`` at SS, 1000 MHz, on release 1.5's final layout (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint
     - Flow's final stage
     - Fixed session
     - Sign-off
   * - ``u_fill_fifo.count[4]``
     - 40.12
     - 31.57
     - 32.14
   * - ``fill_ready`` register
     - 44.86
     - 36.32
     - 35.43
   * - ``g_entry[15]`` gate enable
     - 44.41
     - 35.86
     - 35.73
   * - ``g_entry[7]`` gate enable
     - 47.33
     - 38.78
     - 38.75
   * - ``g_entry[3]`` gate enable
     - 63.01
     - 54.46
     - 54.77
   * - ``g_entry[11]`` gate enable
     - 64.28
     - 55.74
     - 56.13
   * - ``g_entry[9]`` gate enable
     - 65.95
     - 57.41
     - 58.05
   * - ``g_entry[6]`` gate enable
     - 67.75
     - 59.20
     - 60.67
   * - ``g_entry[5]`` gate enable
     - 69.47
     - 60.93
     - 61.12
   * - ``g_entry[2]`` gate enable
     - 72.26
     - 63.71
     - 63.56

The fixed session reads every path within 1.5 ps of sign-off, against 7 to
9.4 ps before. What remains comes from the flow's own extraction: with
sign-off's SPEF the session reads ``g_entry[6]`` at 60.44 ps against 60.67 ps.
Vt recovery keeps its margin of 40 ps on both layouts.

Hold buffers
""""""""""""

The narrower channel was expected to crowd the banks' hold buffers. No hold
buffer stands in front of a macro pin in either layout: none of the eight
soft blockages holds one at the tree stage or on the final layout. After the
tree the keep-outs hold 66 to 176 clock and repair cells each.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold buffers at the tree stage
     - Compact, r25
     - Compact, r26
     - Released
   * - Scan
     - 62
     - 42
     - 79
   * - Macro inputs
     - 0
     - 0
     - 0
   * - Functional
     - 5
     - 20
     - 31
   * - Ports
     - 704
     - 582
     - 864
   * - Total
     - 771
     - 644
     - 974

On the final layout the west strip, which holds the fill and market-data
input registers, has most of them: 824 in the compact layout (released 914),
against 37 in the ring fence (40), 9 to 27 in a lane (14 to 17) and 5 in the
east strip (33).

Lane use
""""""""

Use is the fences' cell area over their row area, with the soft blockages
counted as rows. At the floorplan, with every flop at its scan flop's size, a
lane's rows were 44 to 46% used, against 31% in the released layout.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Fence
     - Compact after placement (r26)
     - Compact after routing (r26)
     - Released after routing (r24)
   * - West
     - 29.6%
     - 40.8%
     - 38.7%
   * - Lane 0
     - 48.1%
     - 51.4%
     - 35.1%
   * - Lane 1
     - 49.7%
     - 52.9%
     - 37.0%
   * - Lane 2
     - 47.5%
     - 51.9%
     - 36.2%
   * - Lane 3
     - 45.5%
     - 48.8%
     - 34.2%
   * - Ring
     - 53.7%
     - 61.3%
     - 60.2%
   * - East
     - 19.7%
     - 21.2%
     - 17.5%

Market-data stage 2 stays at 74% (released layout 73.1%).

Vt recovery
"""""""""""

Vt recovery made 4,001 swaps and took back 3,713 of them. Before it the mix
was SLVT 8.2%, LVT 16.2% and RVT 75.7% of 26,029 cells, with 20.41 uW of
leakage at TT, 25 C. After it the mix is SLVT 2.5%, LVT 12.1% and RVT 85.4%,
with 9.74 uW.

Result against release 1.5
""""""""""""""""""""""""""

The compact column gives sign-off of run r26 at both grades, whole runs that
passed and were recorded, and the flow's figures of the same build. Release
1.5's are those of run r24.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (r24)
     - Compact (r26)
   * - Setup, functional, SS / TT / FF, 1000 MHz
     - +32.1 / +192.4 / +259.4 ps
     - +42.6 / +185.1 / +252.7 ps
   * - Setup, shift, SS, 1000 MHz
     - +673.7 ps
     - +682.5 ps
   * - Hold, SS / TT / FF, 1000 MHz
     - +24.2 / +11.0 / +5.2 ps
     - +27.5 / +16.8 / +7.5 ps
   * - Setup, functional, SS / TT / FF, 937.5 MHz
     - +98.8 / +259.0 / +326.1 ps
     - +109.3 / +251.8 / +319.4 ps
   * - Power at 1000 MHz
     - 45.73 mW
     - 45.55 mW (-0.4%)
   * - Power at 937.5 MHz
     - 43.07 mW
     - 42.90 mW (-0.4%)
   * - IR drop at 1000 MHz, VDD and VSS
     - 6.29 mV (0.90%), 6.1 mV (0.87%)
     - 5.85 mV (0.835%), 5.43 mV (0.776%)
   * - Vt mix after recovery (SLVT, LVT, RVT)
     - 2.8%, 13.0%, 84.2%
     - 2.5%, 12.1%, 85.4%
   * - Standard-cell leakage at TT, before and after recovery
     - 27.2, 10.7 uW
     - 20.41, 9.74 uW
   * - Register skew (sign-off)
     - 36.5 ps
     - 31.3 ps
   * - Port-register skew at SS (limit 50 ps)
     - 14.0 ps
     - 12.1 ps
   * - Lane groups apart at SS, tree stage
     - 4.2 to 5.7 ps
     - 3.2 to 4.4 ps
   * - Lane groups apart at SS, after routing
     - 6.7 to 9.8 ps
     - 3.7 to 8.8 ps
   * - Bank and row-store leads at FF, tree stage
     - 44.3 to 45.8 ps
     - 44.7 to 45.7 ps
   * - Bank and row-store leads at FF, after routing
     - 40.7 to 50.7 ps
     - 40.6 to 48.4 ps
   * - Synthesized cells, placed standard cells
     - 21,149, 25,938
     - 21,149, 26,029
   * - Spares, used
     - 660 in 55 clusters, 0
     - 660 in 55 clusters, 0
   * - Die, utilization at the floorplan and after routing
     - 199.26 x 99.63 um, 54.2% and 58.0%
     - 184.14 x 92.07 um, 63.8% and 68.2%
   * - Wire length, DRC markers (router and judged; stock, not judged)
     - 331,395 um, 0 and 28,792
     - 317,625 um, 0 and 27,627
   * - Scan chains
     - 7 of 642 flops and 1 of 405
     - 7 of 642 flops and 1 of 405

The spare check, the revision check, the floorplan check on the placed and
the final layout, the flow check, equivalence with the RTL (EQUIVALENT) and
the early sign-off all passed on the compact layout in run r26. The released
layout's final DEF still equals release 1.5's checksum after every flow change
of this release (``make released-checksum`` at eight threads, last at commit
2339c5a).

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

After detailed placement, with ideal clocks, scan flops and clock gates, the
worst slack at SS is -1.2 ps (TNS -1.2 ps). The path is in lane 0's
accumulate stage, from the registered ``n-1`` compare through a select buffer
with 43 loads and a ripple of 12 full adders into ``acc_q``, and this stage is
the likeliest user of the SLVT allowance. The multipliers come next, at about
+60 ps. The latency bound allows each multiply only two stages, so their depth
cannot be pipelined away and their Vt recovery must still hold setup at SS. The row store's read (218
ps, or 240 ps derated, estimates) is followed only by the compaction before
``row_q``, and the macro clock lead gives it about 90 ps more at SS.

Ports
^^^^^

The budgets are the specification's input and output delays, the same in ps
at both grades. What is left inside the block at SS, before the derate, is one
period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 44

   * - Ports
     - External delay
     - Left inside, 937.5 / 1000 MHz
     - What must fit
   * - ``fill_*`` in
     - 425 ps
     - 610 / 543 ps
     - input wire, FIFO write select, setup
   * - ``fill_ready`` out
     - 425 ps
     - 610 / 543 ps
     - clock latency, clock-to-output, wire to the pin
   * - ``md_in_*``
     - 530 ps
     - 505 / 438 ps
     - wire from the pin to stage 1 in the west strip, setup
   * - ``md_out_*``, ``rq_*``
     - 480 ps
     - 555 / 488 ps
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
after recovery. After placement the mix is SLVT 8.8%, LVT 18.3% and RVT 73.0%
of cells, with 18.0 uW of standard-cell leakage at TT.

The routed layout already met the mix before recovery (SLVT 8.4%, RVT 73.9%,
20.7 uW in run r03). Recovery therefore goes on while slack allows. It moves
SLVT cells to LVT and then LVT cells to RVT, highest setup slack first, and
takes back any swap that leaves a touched pin or the design under 30 ps of
setup slack at SS or 5 ps of hold slack at FF. After it the mix is SLVT 2.0%,
LVT 11.6% and RVT 86.4%, with 8.5 uW of leakage at TT, and setup slack at SS
went from +25.7 to +26.4 ps (run r03, confirmed by the whole sign-off of r04).

Closure at 1000 MHz
^^^^^^^^^^^^^^^^^^^

The 1000 MHz grade keeps every cycle count, port budget in ps, corner,
uncertainty, ring and shift clock, outline, fence and the Vt mix, and only the
core period shrinks, by 66.7 ps. One layout is closed at 1.0 ns and signed off
at both grades, each with its own limits and its own period in the
constraints. The flop-to-flop budget shrinks like this.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Core clock at SS, 0.63 V, 100 C
     - 937.5 MHz
     - 1000 MHz
   * - Period
     - 1,066.7
     - 1,000.0
   * - Less setup uncertainty
     - 1,034.7
     - 968.0
   * - Divided by 1.05 for the 5% derate on the data path
     - 985
     - 922
   * - Less clock-to-output (80 to 106 with load) and setup (37 to 42) of
       the scan flop
     - 837 to 868
     - 774 to 805
   * - Less the clock's cost on lane paths (late launch less early capture
       less the credit, r15)
     - 808 to 853
     - 738 to 790

We timed release 1.2's layout at 1.0 ns with the flow's timer on its own
extraction (``make path-classes`` on stage 14 of run r15, and on stage 12
of the same build, the 1.1 layout before Vt recovery). The flow's
constraints are the functional ones with ``scan_en`` free and bounded to one
core period, so the scan enable's tree shows as a class of its own. Every
failing setup endpoint at SS falls in one of the classes below. The Vt mix is
that of the cells on the five worst paths of the class, and the clock columns
are their mean launch arrival (late), capture arrival (early), reconvergence
credit and the clock's cost, launch less capture less credit.

.. list-table:: Failing endpoints at 1.0 ns, release 1.2 after Vt recovery (r15)
   :header-rows: 1
   :widths: 22 8 9 9 15 15 10 10

   * - Class
     - Count
     - WNS ps
     - TNS ps
     - RVT/LVT/SLVT %
     - Launch/capture ps
     - Credit ps
     - Cost ps
   * - Accumulate loop
     - 130
     - -36.5
     - -3,461
     - 25/67/9
     - 353/297
     - 27.6
     - 29.0
   * - Quantity-by-ratio multiply
     - 138
     - -36.5
     - -3,181
     - 20/54/26
     - 353/294
     - 27.1
     - 32.2
   * - Gain multiply, tick rounding, clamp
     - 176
     - -36.5
     - -4,470
     - 20/58/22
     - 359/295
     - 27.6
     - 36.4
   * - Row-store read
     - 0
     -
     -
     -
     -
     -
     -
   * - Other macro paths
     - 18
     - -34.5
     - -271
     - 42/58/0
     - 352/229
     - 10.3
     - 112.8
   * - Ports
     - 0
     -
     -
     -
     -
     -
     -
   * - Reset and clock-gate enables
     - 1
     - -44.5
     - -45
     - 73/18/9
     - 368/112
     - 10.3
     - 245.5
   * - Crossings
     - 0
     -
     -
     -
     -
     -
     -
   * - Scan enable, bounded to one period
     - 1
     - -33.7
     - -34
     - 71/29/0
     - port
     -
     -
   * - Other
     - 25
     - -33.2
     - -284
     - 76/24/0
     - 343/294
     - 32.9
     - 15.7

Before Vt recovery (1.1's stage 12, SLVT 8.6% of cells) only 84 endpoints
fail, all in the lanes: the accumulate loop 3 at worst -11.9 ps, the ratio
multiply 40 at -28.0 ps and the gain multiply 41 at -32.6 ps (TNS -959 ps in
all). Recovery had left every lane path at its margin of 30 ps at 937.5 MHz,
which is -36.7 ps at 1.0 ns, so the counts after it say more about the
recovery margin than about the logic.

The clock costs the lane classes 29 to 36 ps. ``make path-classes`` also
gives the worst path across each register boundary of each lane, and there
the cost splits in two.

- Two registers under one gate still pay 14 to 18 ps (the ``acc_q`` loop),
  from leaf skew and the leaves and lead chains that they do not share. That
  part stays whatever the gates do.
- Registers under two gates pay 23 to 40 ps, and 54 to 58 ps from ``s4`` to
  ``s5`` in lanes 1 and 2. The mean arrival of a lane's gated groups spreads
  over up to 40 ps (lane 2: ``s3`` at 353 ps, ``s4`` at 374 ps, ``s5`` at 345
  ps). The trunks keep each gate where the tree builder put it, but the tree
  builder balanced the gates for the subtrees that it built, before the lead
  chains. A gate that hangs straight on its lane trunk has no copy buffer to
  trim it (``u_gate_s4`` of lanes 1 and 2, 16 and 18 ps late at SS).

Balancing the groups therefore brings the cross-gate paths down towards the
same-gate cost, about 16 ps, and no further. It moves slack between
boundaries rather than creating it: the late ``s4`` group of lanes 1 and 2
costs ``s4`` to ``s5`` 54 to 58 ps but ``acc_q`` to ``s4`` only 12 to 16 ps,
and both sit at -36 ps. Taking ``s4`` back to the mean moves about 17 ps from
one to the other. So most of the 36.7 ps must come from Vt and sizing, and
the clock gives the worst cross-gate boundaries 10 to 20 ps.

The outside classes have causes of their own.

- Other macro paths: all 18 are the row stores' write data in lanes 0, 2 and
  3, from the configuration unit's command register in the east strip,
  across half the die, into the macros' early clock. Their leads at FF are
  50.7, 38.2 and 37.5 ps, about 1.7 times that at SS.
- Reset and clock-gate enables: one path, the core reset through release
  1.2's added root gate (30 ps of it) to market-data stage 1's clock-gate
  enable, which the gate's own early clock captures at 112 ps against a
  368 ps launch, with 75 ps of gate setup and three small buffers of slow
  slew on the way.
- Scan enable: the flow bounds ``scan_en`` to one core period so that repair
  buffers its tree. At 1.0 ns the lane 1 ``s2`` gate's test enable misses by
  33.7 ps. Sign-off holds ``scan_en`` by case analysis in both modes, so this
  bound is the flow's own.
- Other: the fill FIFO's count update (-33.2 ps), the configuration unit's
  value decode (-26.3 ps) and the broadcast from the FIFO read pointer to the
  lanes' broadcast registers (-20.7 ps), all paths that recovery had left at
  RVT.

Plan by class
"""""""""""""

Each fix goes at its cause, and the order is clock, Vt, sizing and placement,
and RTL last. The test of each is its row in ``make path-classes`` and the
lane boundary table on the routed layout, and sign-off at both grades.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Class
     - Fix
   * - Accumulate loop
     - The ``s2`` to ``s3`` paths gain the lane balance, down to the same-gate
       cost. The ``acc_q`` loop itself gains nothing from the clock and is
       closed by Vt and sizing: synthesis and repair may use SLVT on it.
   * - Quantity-by-ratio multiply
     - Lane balance for ``row_q`` to ``s1`` and ``s1`` to ``s2``, then SLVT on
       the partial products and their sum. At 37% SLVT before recovery it
       missed by 28 ps, so synthesis at 1.0 ns and repair must find the rest.
   * - Gain multiply, tick rounding, clamp
     - The three boundaries ``acc_q`` to ``s4``, ``s4`` to ``s5`` and ``s5`` to
       ``s6`` are budgeted together. The gate of ``s4`` gets its trim buffer
       and the lane balance, and all three boundaries must then close by Vt
       and sizing, each at or above zero in the lane boundary table.
   * - Row-store read
     - None. The lead still gives it 60 to 85 ps at SS.
   * - Other macro paths
     - The lead of each macro is trimmed into 40 to 50 ps at FF, which is
       enough for the macros' hold (see Hold plan) and costs the write-data
       paths less than lane 0's 51 ps did. Repair buffers the command
       register's long wires to the lanes. A register stage in the lane would
       cost only configuration throughput, but it is an RTL change and stays
       last.
   * - Ports
     - None. The budgets in ps are unchanged and counted from the mean
       arrival.
   * - Reset and clock-gate enables
     - The folded RTL is synthesized whole, so the root gate is no longer
       added on a routed layout, and repair sizes the reset-to-enable tree
       with the rest. If it still misses at global route, the gate's enable
       takes the reset from a copy of its own.
   * - Crossings
     - None. Their bounds shrink with the period to 1.0 ns, and none fails
       at it.
   * - Scan enable
     - Repair reads the flow's bound and buffers the tree under it. The
       stage reports' path-delay group must stay at or above zero.
   * - Other
     - Vt and sizing. None of these failed before recovery.

The clock work goes into the clock tree stage.

- Every gate of a lane gets a trim buffer of its own between the trunk and
  the gate, also where it hangs straight on the trunk. The trims are sized so
  that the mean arrival of each gate's registers, after the lead chains,
  meets the mean arrival of all core registers, and the error that they
  minimize is the sum of those at SS and FF. Where the slowest trim still
  leaves a group more than 5 ps early at SS, a delay buffer goes in front of
  it. The aim is 10 ps between any two gated groups of a lane at SS.
- The macro clock buffer is sized after its net is chosen, to bring each
  lead into 40 to 50 ps at FF.
- Register skew is bounded as before (the tree builder's 30 ps). Sign-off's
  rule for registers on port paths, within 5% of the period or 30 ps of the
  mean arrival, is checked again on the new layout, since the trims move
  the lane groups that hold the ``rq_*`` registers' feeders.

Vt and sizing follow the clock. Synthesis reads the constraints at the flow's
period of 1.0 ns, so it maps for it, and repair may use SLVT after the tree,
at global route and on the extracted wires. Recovery keeps its setup margin
of 30 ps at SS at 1.0 ns, which is 96.7 ps at 937.5 MHz, and 5 ps of hold at
FF. Below the margin a swap may not lower any slack at all, so recovery
never worsens the worst path. The mix is judged after recovery: SLVT at most
28% of cells and RVT at least 35%. The 28% cap is a limit for the whole
block, and the lanes, which are two thirds of the cells, may take it where
their paths need it.

Placement keeps the fences. Global placement is timing-driven and reads the
1.0 ns constraints, and repair's buffers join the fence that they stand in.

An RTL change comes last, and only where a path report shows that a class
misses after the clock, Vt and sizing. The first and last records leave at
edges 12 and 15 against bounds of 13 and 16, so one register stage could be
spent in a multiply within the bounds. It would still be an RTL change, to be
followed by the bench, mutants and coverage.

Result
""""""

The layout of run r17 closes at 1.0 ns with release 1.2's RTL unchanged, so
no register stage was spent. Sign-off passes at both grades on the one build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off, functional mode
     - 1000 MHz
     - 937.5 MHz
   * - Setup at SS, TT, FF (ps)
     - +30.8, +178.7, +246.9
     - +97.5, +245.4, +313.6
   * - Hold at SS, TT, FF (ps)
     - +31.0, +14.4, +4.2
     - +31.0, +14.4, +4.2

Every class of the plan now has positive slack at 1.0 ns. The table gives the
flow's timer on the final stage (``make path-classes CLASS_SLACK_MAX=60``),
with the Vt mix and clock cost of each class's five worst paths, beside
release 1.2's figures at 1.0 ns.

.. list-table:: Worst setup slack by class at 1.0 ns, flow timer at SS
   :header-rows: 1
   :widths: 28 14 14 22 11 11

   * - Class
     - r15 WNS ps
     - r17 WNS ps
     - r17 RVT/LVT/SLVT %
     - r15 cost ps
     - r17 cost ps
   * - Accumulate loop
     - -36.5
     - +27.1
     - 14/54/32
     - 29.0
     - 28.2
   * - Quantity-by-ratio multiply
     - -36.5
     - +21.9
     - 18/46/36
     - 32.2
     - 25.6
   * - Gain multiply, tick rounding, clamp
     - -36.5
     - +24.2
     - 15/57/27
     - 36.4
     - 31.9
   * - Row-store read
     - met
     - above +60
     -
     -
     -
   * - Other macro paths
     - -34.5
     - +31.8
     - 52/48/0
     - 112.8
     - 60.7
   * - Ports
     - met
     - +42.9
     - 49/26/26
     -
     -
   * - Reset and clock-gate enables
     - -44.5
     - +43.1
     - 62/38/0
     - 245.5
     - 209.2
   * - Crossings
     - met
     - +38.3
     - 33/0/67
     -
     -
   * - Scan enable, bounded to one period
     - -33.7
     - +30.8
     - 49/51/0
     -
     -
   * - Other
     - -33.2
     - +32.3
     - 64/36/0
     - 15.7
     - 13.1

What closed each class:

- The lane classes were closed by synthesis at 1.0 ns and by repair with
  SLVT. Before recovery the block had 12.9% SLVT, against 8.6% for release
  1.1's layout. Recovery then took it to 2.2% (LVT 12.0%, RVT 85.9%) and kept
  its 30 ps margin, which leaves the grade about 26% of cells of SLVT
  headroom under the cap. Standard-cell leakage at TT is 31.5 uW before
  recovery and 9.7 uW after it, against 20.9 and 8.2 uW in release 1.2.
- The clock's cost on the row stores' write data (other macro paths) fell
  from 112.8 to 60.7 ps with the shorter macro leads.
- The reset-to-enable path closed with its root gate synthesized with the
  rest, and needed no copy of the reset.
- The scan enable's tree closed under the flow's bound.

The clock did less than planned.

- The lane groups end within 6.6, 7.1 and 8.7 ps of each other at SS in
  lanes 0, 1 and 3 (clock tree stage, sampled registers). Lane 2 misses the
  aim of 10 ps: its ``u_gate_s1`` and ``u_gate_s4`` groups stay 16.0 and
  12.2 ps late at SS while within 4 ps at FF, since the trims minimize the
  sum of both corners. Lane 2's ``s1`` to ``s2`` boundary therefore still
  costs 43.9 ps.
- The leads of the bank macros are 35.9 to 42.7 ps at FF on the final layout
  (47.5 to 61.3 ps at SS), against 60 ps in release 1.2. Three of the four
  banks are under the window's floor of 40 ps, and the macros' hold still
  passes at sign-off.
- Sign-off's register skew rose from 51.2 ps in release 1.2 to 59.7 ps,
  because the second balance pass trims each lane to its own median and lane
  0's groups sit about 25 ps after the core's mean. Port-register skew is
  28.4 ps, within sign-off's 50 ps.
- A build with release 1.2's clock tree stage and no spare cells gave 35.0
  ps of setup and 44.0 ps of register skew at sign-off (run r17), better
  than this layout. After Vt recovery the worst slack sits at recovery's
  margin, so this comparison weighs the trees less than the SLVT share
  needed to close would. That share was not measured for that build.

Release 1.5 rebuilt the clock tree stage against these misses (run r22).
Every group and lead is now taken over all of its registers, the lane
balance aims at the core's mean and never moves a lane later, registers
outside the gated groups are balanced too, and each macro's lead is searched
over every net and buffer size. At the tree stage the lane groups end 4.2 to
5.7 ps apart at SS and every macro leads by 44.3 to 45.8 ps at FF; after
routing the groups are 6.7 to 9.8 ps apart and the leads 40.7 to 50.7 ps.
Sign-off's register skew is 36.5 ps, and setup at SS at 1000 MHz is +32.1
ps. With the frozen 353 rows, two flow settings also decided the setup:

- The global route stage's setup repair runs only when a path misses its
  margin. With every path met it had still resized 685 cells for area and
  power and left +14.8 ps.
- Vt recovery keeps 40 ps of setup. The worst paths of the new layout are the
  fill inputs into the fill FIFO's clock gates, which the flow's two-corner
  session reads about 9 ps better than sign-off, because it counts the port
  budgets from an earlier reference arrival. The compact layout's flow reads
  them within 1.5 ps of sign-off (see Closure of the compact layout).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Target
     - Value
     - Measured by
   * - Core clock
     - 1000 MHz, and 937.5 MHz as the second grade, at SS, 0.63 V, 100 C,
       5% OCV, hold also at FF
     - sign-off of each grade, both modes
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
   * - Ring node and lane rules
     - every model property
     - ``make model``
   * - Reset length
     - 4 ring cycles, alone and together
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=both_reset``
   * - Size
     - about 26,000 placed standard cells within 10%, corrected from an
       estimate of 50,000 (see Size), 8 macros
     - size check (``make size-check``)
   * - Outline
     - W = 2H, 54% starting utilization within one row, die 19,740 to
       19,961 um2
     - floorplan check, sign-off (``die_area_um2``)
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
     - ``make scan-flush``, floorplan check
   * - Vt mix
     - SLVT at most 28%, RVT at least 35%
     - Vt report on the final netlist
   * - Leakage
     - TT, 25 C, before and after recovery
     - Vt report on the final netlist
