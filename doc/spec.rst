Limber-SKE specification
========================

Limber-SKE applies every fill from the order gateway to the contracts named in
the fill's hedge row and sends one requote record for each updated contract to
the quote engine. It also carries the feed decoder's market-data bus through
two register stages on its way east. The block is one flat level,
``skew_engine``, on ASAP7. The core clock runs at 1000 MHz, and each layout is
also signed off at 937.5 MHz, the earlier grade. The configuration ring runs
at 125 MHz, asynchronous to the core. What is seen at the ports and registers
is given in the Limber-SKE interface, and this note does not repeat it.

Design and data flow
--------------------

Data flows west to east. Fills enter on the west edge and wait in a 16-entry
FIFO. Dispatch takes at most one fill every four cycles and loads it into a
broadcast register in every lane. Each lane owns 64 contracts, reads the fill's
row from its row store and runs the row's entries against its inventory bank,
one entry a cycle. Every entry gives one record, and the records leave on the
east edge from output registers in the east strip. The market-data bus runs
the full width of the block beside them, with stage 1 at the west edge and
stage 2 at the east edge. Configuration enters from the ring at the north edge
above the east strip, crosses into the core through two small asynchronous
FIFOs and is carried out by the configuration unit between dispatches.

The number of lanes is the parameter ``LANES``, 4 in both layouts and allowed
to be 3 (specification, section Size). The contract universe follows it at 64
contracts a lane.

=====================  =====  ====================================================
Unit                   Clock  Contents
=====================  =====  ====================================================
``fill_fifo``          core   16 entries of 32 bits in flops, fall-through head,
                              registered ``fill_ready``, pointers and count
                              cleared one edge after ``fill_ready`` falls in
                              reset, head not valid at that edge
``dispatch``           core   pop decision, broadcast of key, quantity and staged
                              limit to every lane
``lane``               core   ``LANES`` copies, each with a broadcast register, row
                              store, entry compaction and ``row_q``,
                              quantity-by-ratio multiplier, accumulator with
                              forwarding, inventory bank, rounding, gain
                              multiplier, tick rounding and clamp, record
                              register and configuration read register
``requote_out``        core   record output registers in the east strip
``md_pipe``            core   market-data stage 1 in the west strip and stage 2 in
                              the east strip
``ring_node``          ring   ring input and output registers, alignment,
                              consumption, forwarding, response insertion, queue
                              of outstanding commands
``config_cdc``         both   command FIFO (ring to core), response FIFO (core to
                              ring), clearing handshake
``config_unit``        core   runs one command at a time, holds dispatch for
                              memory accesses, holds the staged ``LIMIT``
wrappers                      ``sram_row_store``, ``sram_inventory``,
                              ``clock_gate``, ``sync_2ff``, ``reset_sync``
=====================  =====  ====================================================

=====================  ==========  ============  =================================
Macro                  Use         Size (um)     Ports
=====================  ==========  ============  =================================
``fakeram_256x128``    row store   16.72 x 84.0  one port, no write mask
``fakeregfile_64x64``  inventory   8.36 x 28.0   one read and one write port with
                       bank                      separate clock pins, bit write
                                                 mask
=====================  ==========  ============  =================================

Each lane has one of each. Both are the platform's abstract macros, with all
pins on one long edge (M4). Each has one typical Liberty view and no GDS. We
time them with a 10% derate and mark every figure that rests on these views as
an estimate. Their read data appear 218 ps after the clock, and setup and hold
at their inputs are 50 ps (estimates). They obstruct M1 to M4. We simulate
both with models of our own, because the kit's model of the register file has
the wrong ports. Our models corrupt a read that meets a write to the same
address at the same edge, which makes a missing forward fail the testbench.

Number formats
--------------

============================  ==================================  ====
Value                         Format                              Bits
============================  ==================================  ====
Fill quantity                 signed integer                      24
Hedge ratio                   signed Q2.16                        18
Quantity times ratio          signed Q26.16, exact                42
Inventory                     signed Q32.16, saturating sum       48
Rounded inventory             signed integer, saturated           24
Gain                          signed Q1.15                        16
Rounded inventory times gain  signed Q25.15, exact                40
Skew                          signed ticks, clamped to the limit  8
Record inventory              signed integer, saturated           16
============================  ==================================  ====

The rounding, saturation and clamp between these values are those of the
per-entry arithmetic (interface, section Per-entry arithmetic), and the
reference model follows them bit for bit. Inside the memories the words are
laid out as follows.

- Row ``K`` of lane ``l`` holds slot ``s`` in bits ``32*s+31`` to ``32*s``, in
  the entry format of the interface (interface, section Hedge rows). It holds
  the entries of contract ``K``'s hedge row whose targets lie in lane ``l``,
  so a hedge row of up to 16 targets fits in four lanes.
- Word ``c`` of a lane's bank holds the gain in bits 63:48 and the inventory in
  bits 47:0. The lane writes with the mask on bits 47:0 only, and the gain is
  written by the configuration unit alone.

Lane pipeline
-------------

Every dispatched fill is broadcast to all lanes. A lane reads its row once and
then issues the row's entries on consecutive cycles. At one fill every four
cycles each entry stage can then be busy in every cycle, which is why dispatch
waits three edges after each pop. Edges are counted from the edge that accepts
the fill (E0), and ``n`` is the edge at which an entry issues (E4 to E7).

==========  ======================================  ===========================
Edge        Registered at the edge                  Work in the cycle before it
==========  ======================================  ===========================
E0          FIFO entry                              port to FIFO
E1          broadcast register in every lane (key,  FIFO head, dispatch
            quantity, limit, valid)                 decision, wire to every lane
E2          row store address, inside the macro     key to the row store's
                                                    address pins
E3          ``row_q`` (four entries, valid ones     row store read (218 ps,
            first), quantity, limit                 estimate), compaction
``n``       bank read address inside the macro,     head of ``row_q`` to the
            the two partial products of quantity    bank and the multiplier
            and ratio, compares with entries
            ``n-2`` and ``n-3``
``n+1``     ``rd_q`` (64 bits, forwarded), product  bank read, forward select,
            (42 bits), compare with entry ``n-1``   partial product add
``n+2``     ``acc_q``, raw saturation tests         inventory forward from
                                                    ``acc_q``, 48-bit add,
                                                    saturation
``n+3``     bank write of ``acc_q`` inside the      rounding to 24 bits
            macro, rounded inventory (24 bits),
            delayed copy of ``acc_q``, saturation
            flag
``n+4``     the two partial products of inventory   gain multiplier, saturation
            and gain, position (16 bits)            to 16 bits
``n+5``     ticks (8 bits, held to +-127)           partial product add, tick
                                                    rounding
``n+6``     ``rec_q``                               clamp to the limit
``n+7``     requote output register in the east     wire to the east strip
            strip
==========  ======================================  ===========================

Both multipliers split their 24-bit operand into a signed high half and an
unsigned low half of 12 bits. The first stage registers the two partial
products (12 by 18 bits for quantity and ratio, 12 by 16 bits for inventory
and gain), and the second stage adds them. Both roundings add one half and
clear the low bit of the result on an exact tie, which gives ties to even.
The ticks are held to +-127 before they are registered. The clamp absorbs
this because the limit is at most 127, and the narrow register saves 32 flops
a lane.

The quote engine captures the record of entry ``n`` at edge ``n+8``. The
first record of a fill is captured at E12 and the last at E15, one edge inside
each bound (interface, section Records). The spare cycle is kept for the
broadcast wire or the wire to the east strip, should either need a register
stage.

Entry order
^^^^^^^^^^^

Between the row store's read data and ``row_q`` the four slots are packed to
the front in slot order. ``row_q`` then shifts one entry an edge towards its
head, and the lane issues from the head on consecutive edges from E4. The
edges left over issue nothing. Without the compaction a row whose only valid
entry sits in slot 3 would issue at E7 and give its record at E15, past the
bound of 13 for the first record.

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
colliding read of the ``n-3`` case corrupts the gain as well. ``rd_q`` then
always holds the right gain, so the add stage takes the gain from ``rd_q`` even
when it takes the inventory from ``acc_q``. The gain multiplier takes its gain
from the delayed copy.

Entries of two fills follow each other without a gap only when the earlier
fill had four valid entries in the lane. Every compare is qualified by the
valid bit of the stage that it looks at, and a bubble does not forward. The
compares against entries ``n-2`` and ``n-3`` are made in the issue cycle and
the compare against ``n-1`` in the cycle after, and all three are registered.
The loop from ``acc_q`` through a 2:1 select, the 48-bit adder and the
saturation back to ``acc_q`` is then the block's only single-cycle loop. A
configuration access to the bank happens only with the lanes drained, and no
forward crosses one.

Saturation status
^^^^^^^^^^^^^^^^^

Each lane has a sticky saturation flag, read and cleared as ``STATUS``
(interface, section Address map). The lane registers the raw saturation test
at ``n+2`` in ``sat_high_q`` for a sum that saturates up and ``sat_low_q`` for
one that saturates down. Both load with ``acc_q`` on the stage 3 gated clock
(``u_gate_s3``, enabled by ``s2_valid``) and, like ``acc_q``, have no reset.
The flag ``sat_flag_q`` is on the ungated clock, follows at ``n+3`` and takes
the core reset in its D logic.

==============  ================================================================
Register        Next state
==============  ================================================================
``sat_high_q``  bits 48:47 of the sum are ``01``, loaded when ``s2_valid`` is high
``sat_low_q``   bits 48:47 of the sum are ``10``, loaded when ``s2_valid`` is high
``sat_flag_q``  0 in core reset, else set if ``s3_valid`` and either raw register
                is set, else kept unless the lane's clear is high
==============  ================================================================

A saturation and a clear at the same edge leave the flag set. The core reset
that the lanes use includes a missed core reset caught up after a clock stop,
so that one clears the flags too. A ring reset does not reach them.

Outside reset, ``s3_valid`` at an edge equals ``s2_valid`` at the edge
before, and in reset ``s3_valid`` is 0. The flag therefore reads a raw
register only at the edge after the gate has loaded it. The flag and every
output are then the same as with raw registers that load at every edge, and
the raw registers stop switching on idle cycles.

The gating is not proved, because the equivalence checker did not decide it
against raw registers that load at every edge. It rests on the argument above
and on the bench, mutants, coverage and planted faults of run r21 (run record r21,
section The gated raw tests).

Limit
^^^^^

The clamp limit is part of the broadcast register. It moves with the fill into
``row_q`` and with each entry down to the clamp stage, so every record of a
fill uses the limit that was staged when the fill was dispatched. A new limit
applies from the next dispatched fill.

Configuration
-------------

The configuration path has three parts: the ring node on ``ring_clk``, the two
crossing FIFOs, and the configuration unit on ``core_clk``. Frames and status
codes are those of the interface (interface, section Configuration ring), and
so are the addresses (interface, section Address map).

Ring node
^^^^^^^^^

The node has an input register and an output register, and a word taken in at
edge ``k`` leaves after edge ``k+1``. What it loads into the output register
depends on the word in its input register and on the next slot, which it sees
at the ``ring_in`` port. This look-ahead is combinational from the port, and
so is the data word that the command FIFO takes. The input budget of 4 ns in
the 8 ns period allows both.

======================  ======  ================================================
Register                Bits    Contents
======================  ======  ================================================
Input register          33      word and valid from ``ring_in``
Slot state              3       aligned since the ring reset, header in the
                                input register, data word of a consumed command
                                in the input register
Output register         33      word and valid to ``ring_out``
Response in progress    2       data word due in the next slot, and whether it
                                comes from the response FIFO
Outstanding queue       4 x 23  ``write``, ``tag`` and ``addr`` of each
                                accepted command in arrival order
Reset marks             4       one for each queue entry, for a ``RESET`` answer
Queue pointers          7       head, tail and count
======================  ======  ================================================

The core is unavailable to the node while the node's synchronized view of the
core reset is high, while the ring side of the crossing is still clearing, and
while the node sees the core side's open level low (section Clearing
handshake). What
the node does at its ports is given in the interface (interface, section Node
behaviour). Inside the node it works as follows.

- A header counts as a frame only when the port shows a valid word behind it.
- A command for this node is accepted or refused in its header slot, with
  ``RESET`` while the core is unavailable and otherwise with ``BUSY`` if four
  accepted commands are outstanding. An accepted command's header fields enter
  the queue at that edge, and the command FIFO takes ``write``, ``addr`` and
  the data word from the port at the same edge.
- Each slot carries, in order of priority, the data word of a response already
  started, the answer to a refused command, a response for the oldest queued
  command once its answer is known, and otherwise the forwarded word.
- A response starts only in a free slot whose next word at the port is idle
  or the data word of the command consumed now, so a refused command always
  finds both of its slots free.

The oldest queued command is answered ``RESET`` with data 0, without using the
response FIFO, if it is marked or the core is unavailable. Every entry is
marked at each edge at which the core is unavailable, and a mark is cleared
only when its entry is reused. The marked entries are answered in order without
waiting for the core. Otherwise the node waits for the response FIFO, reads the
status from its head with the header, and reads the data word and pops the
entry in the next slot. A core reset seen between the two slots cannot change
the data word, because the clear moves the read pointer no earlier than the
edge that takes it. Every response header is built from its queue entry or from
the refused header, and every answer therefore carries its command's ``tag``
and ``addr``. A core reset keeps the queue, and a ring reset empties it without
responses.

The command FIFO has as many entries as the queue and can always take the
command of an accepted frame. This needs the ring side to see a popped entry
free no later than it sees the response to that command. The configuration
unit therefore pushes a response at least two core cycles after it pops the
command, which is more than the one-period bound on skew between the two
pointer crossings.

Reset timing at the node is counted in ring edges. After a reset input falls,
``e1``, ``e2`` and ``e3`` are the first three ring edges, and after it rises,
``e1'``, ``e2'`` and ``e3'``. The reset is ``core_rst_n`` except in the last
row, where it is ``ring_rst_n``. Metastability in a synchronizer can move
either end of each window by one edge. The testbench needs these windows,
because a command that arrives inside one is answered ``RESET`` even where the
core itself has already left reset.

===========================  ==================================================
Event                        Ring edges
===========================  ==================================================
Command refused (``RESET``)  header sampled from ``e2`` to ``e2'``, both
                             included
Queue answered ``RESET``     response headers sent from ``e3`` on
Ring side clear, flags safe  from ``e2`` of the first reset to fall until
                             ``e3'`` of the last one to rise
Core side reopens            about three core cycles after ``e3'`` (20.3 to
                             20.8 ns after ``core_rst_n`` rises in simulation)
Node output idle             from ``e3`` of a ring reset until the first idle
                             word after the reset reaches the input
===========================  ==================================================

Crossing FIFOs
^^^^^^^^^^^^^^

========  ============  =======  ===================================  ============
FIFO      Direction     Entries  Entry                                Data clock
========  ============  =======  ===================================  ============
Command   ring to core  4        ``write``, ``addr``, data (47 bits)  ``ring_clk``
Response  core to ring  4        status, data (34 bits)               ``core_clk``
========  ============  =======  ===================================  ============

Each FIFO has Gray-coded pointers of three bits, and each side sees the other
side's pointer through two flops of its own clock. The reading side selects an
entry with a mux that is qualified by its synchronized copy of the write
pointer, so the data registers need no synchronizer.

Clearing handshake
^^^^^^^^^^^^^^^^^^

A reset of either domain clears both sides of both FIFOs. The two sides see a
reset at different times, so they clear by handshake.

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
- The core side sends a level to the ring side through two ring flops
  (``core_open_q``, ``u_core_open_sync``). It is high while the core side is
  out of reset and needs no further flag to finish clearing, that is, while it
  does not wait for a flag that it has not seen. The node takes the core as
  unavailable until it sees the level high. With both clocks running the
  level rises about three core cycles after the reset input rises and is seen
  by ``e3'``, so it changes none of the windows above. A stopped ``core_clk``
  freezes the level, so a core side that the stop holds in reset, or that
  would still have to raise the flag, is never taken for open.
- The core side clears while it sees either reset, and after that until it
  has seen the ring side's clearing flag high and then low. The ring side's
  flag falls no earlier than 16 ns after the reset input rises, while the core
  side's view of the reset ends within 3.2 ns. The core side therefore sees
  the flag high before it falls.
- While the core side clears, the configuration unit abandons its command and
  pushes no response. The core side therefore reports clear only after the
  unit is idle, so no response to a command from before a ring reset can reach
  a ring node that has forgotten that command.

Both sides leave clearing with zero pointers and see each other's zeros. A
core reset shorter than its minimum could be missed by the ring domain and
leave the core side clearing (section Resets).

Missed resets
^^^^^^^^^^^^^

``ring_clk`` never stops, but ``core_clk`` may, and a domain sees a reset only
on its own clock edges. A reset that falls and rises while ``core_clk`` is
stopped therefore reaches the ring domain alone, and the core side of the
crossing would wait for ever for a clearing flag that rose and fell during the
stop. The block catches up with such a reset when the clock runs again (run
r14). Every register of the catch-up logic is a plain scan flop of its domain.

While the ring domain sees a reset, it also watches the core domain's
acknowledgement (the core domain in reset for a core reset, the core side of
the crossing clearing for a ring reset). If the acknowledgement did not rise
during the ring domain's view of the reset, the core domain missed it, and the
ring domain raises a request that it holds until the acknowledgement is seen.
Only a rise counts, because an acknowledgement that is already high may be
left over from before a clock stop. The ring domain sees the core domain leave
reset up to three ring edges late. The core domain takes a core-reset request
as a core reset and a ring-reset request as a ring reset seen in the core.

The registers come in pairs, one for each reset. The first four pairs are on
``ring_clk`` and the last on ``core_clk``.

===================  ====================  ====================================
Core reset           Ring reset            Function
===================  ====================  ====================================
``core_active_q``    ``ring_active_q``     the ring domain's view of the reset
                                           one edge earlier, to find its end
``core_ack_prev_q``  ``clear_ack_prev_q``  the acknowledgement one edge
                                           earlier, to find where it rises
``core_covered_q``   ``ring_covered_q``    the acknowledgement rose during the
                                           present view
``core_missed_q``    ``ring_missed_q``     the request, raised at the end of a
                                           view that was not covered and
                                           dropped when the acknowledgement is
                                           seen
``core_ack_q``       ``clear_ack_q``       the acknowledgement (the core reset
                                           as the core domain uses it, the core
                                           side's reset of the crossing)
===================  ====================  ====================================

A third core register, ``wait_unseen_q``, is set while the core side waits for
the clearing flag, is out of reset and has not seen the flag high while it is
low.

The requests enter the core domain and the three core registers enter the ring
domain through two-flop synchronizers (``u_core_missed_sync``,
``u_ring_missed_sync``, ``u_core_ack_sync``, ``u_clear_ack_sync``,
``u_wait_sync``), 21 flops in all. The core reset that every core register
uses becomes the synchronizer's output or the core-reset request. The ring
side's clearing flag also stays up while a request is open or about to be
raised, and while ``wait_unseen_q`` is seen. The node therefore answers the
commands for it with ``RESET`` until the core domain has caught up. The core
side's open level falls no later than either acknowledgement rises, since all
three are registered from its reset, and the flag stays up one ring edge after
a request is dropped, which covers the skew between their synchronizers. The
core side of the crossing also holds its flags, its pointers and the
configuration unit while it sees the flag, so that after a restart it stops at
the second core edge, before the request arrives.

With both clocks running none of this acts. A reset input falls at T and
rises at T1, at least 32 ns later. The core domain is in reset from T + 2.1 ns
to at most T1 + 3.2 ns, and its acknowledgement reaches the ring domain by
T + 27.2 ns. The ring domain's view runs from at most T + 24 ns to at least
T1 + 8 ns, so the acknowledgement is seen during every view and no request is
raised. ``wait_unseen_q`` needs the flag low while the core side still waits,
but the flag falls no earlier than T1 + 16 ns, when the core side has long
seen it high.

A stop of ``core_clk`` changes that as follows.

- A reset wholly inside a stop is not covered, and the request is raised one
  ring edge after the view ends, at most 32 ns after the input rises. When
  ``core_clk`` restarts at S, the core side sees the flag from the second
  edge, and the request starts the core domain's reset by S + 44.3 ns (48 ns
  at most, for a reset that rises just at the restart). The acknowledgement
  drops the request by about S + 78 ns, the flag falls one ring edge later,
  and the core side leaves its wait by about S + 90 ns. The node sees the
  core side's open level high by the ring edge after the flag falls, or one
  edge later if a synchronizer is metastable, inside the 120 ns that the
  interface gives (interface, section Core clock stopped).
- A reset during which the clock stops is covered if the core domain was in
  reset when it stopped, since the acknowledgement then stays high. The core
  domain stays in reset until after the restart, which serves as the reset.
  Its open level stays low through the stop, so the node answers ``RESET``
  until the restart, however early in the stop the reset rises.
- A reset that falls during a stop and rises after the restart is seen by the
  core domain and acts as with both clocks running.
- A restart less than 8 ns before the input rises gives the core domain a
  reset of one or two cycles, which the ring domain may miss. The request then
  resets the core domain a second time, within the same bound.
- A second stop soon after a restart freezes the open level as it stands. If
  it is low, the node answers ``RESET`` until the clock runs again. If it rose
  just before the stop, the node serves again within three ring edges, and the
  commands that it takes wait for the restart as in any stop.

These timings are the reasons for two rules of the interface (interface,
section Resets). Where ``core_clk`` may stop, a reset stays high for 32 ns
between two pulses, because the acknowledgement of one reset is seen in the
ring domain for up to 27.2 ns after it ends and would cover the next. At
power-up both clocks run, because the catch-up registers have no reset and
take known values only from the acknowledgements.

Configuration unit
^^^^^^^^^^^^^^^^^^

The unit registers the command at the head of the command FIFO, carries it
out and pushes one response, one command at a time in arrival order. The
response's data word is as the interface gives it (interface, section Frames).
A field command reads or writes ``INV_LO``, ``INV_HI`` or ``GAIN``.

A memory command (hedge entry or field) holds dispatch and waits until
dispatch is idle and no lane is busy. A lane is busy from the load of its
broadcast register until the bank write of its fill's last entry, which is at
most edge E10 of the last fill dispatched. The unit then takes the memories'
ports through the wrappers, so the access falls between two dispatches. A
register command holds nothing. In the table, C0 is the edge that pops the
command and A0 the edge at which the unit takes the memories.

===========================  ==================================================
Command                      Edges
===========================  ==================================================
``LIMIT`` write              staged at C1, response pushed at C2
``STATUS`` read              flags as they stand after C0 taken at C1 (bits
                             ``LANES-1`` to 0), response pushed at C2
``STATUS`` write             flags whose data bit is 1 cleared at C1, except a
                             flag that a saturation sets at C1, response pushed
                             at C2
``LIMIT`` or ``INFO`` read   response pushed at C2, as is every ``ADDRESS``
                             answer
Any memory command           dispatch held from C1 (a fill may still be
                             dispatched at C1), A0 at most 10 edges after C1
Field write                  bank written at A1 with the mask on bits 31:0,
                             47:32 or 63:48, hold and ownership dropped at A1,
                             response pushed at A2
Field or hedge entry read    macro read at A1, lane's read register (the field
                             or slot) at A2, response word at A3, hold and
                             ownership dropped at A3, response pushed at A4
Hedge entry write            row read at A1, write enabled at A2, merged row
                             written at A3, hold and ownership dropped at A3,
                             response pushed at A4
===========================  ==================================================

With a fill dispatched at C1, the next one is dispatched at C13 after a bank
write and at C15 after the other memory commands, so a memory command costs
two or three dispatch slots.

The row store has no write mask, so a hedge entry write reads the whole row
and writes it back with one slot replaced. The steps run with dispatch held,
so no fill sees a half-written row, and a command abandoned between the read
and the write leaves the row as it was. The address map writes one slot a
command, so the merge needs no staging register.

A ``LIMIT`` write is staged without holding dispatch, and dispatch copies the
staged value into every broadcast. The staged value is reset to 0 by the core
reset and kept through a ring reset and through the clearing of the crossing.

A ``STATUS`` read or write acts at C1, so both meet the flags set at C0 or
earlier and neither meets one set at C1 or later. A flag is set at ``n+3`` for
an entry issued at ``n``, five edges before the quote engine captures its
record at ``n+8``. The window that the interface gives (interface, section
Ordering) follows from the way a command reaches the unit.

- The command FIFO takes a command at the ring edge after its header, 8 ns
  later, at least seven core edges at 937.5 MHz and eight at 1000 MHz.
- The write pointer crosses two flops of ``core_clk``, and an idle unit pops
  the command at the next edge. With a first flop that resolves early, C0
  still comes at least nine core edges after the last core edge before the
  header's ring edge, which covers each record captured up to 14 edges after
  it. In simulation C0 comes 10 or 11 edges after that ring edge.
- The response is pushed at C2 and crosses two ring flops, at least one ring
  period (seven core edges), before the node can send it. A record captured
  after the response has left belongs to a flag set after C1.

A unit that is busy with earlier commands pops later, so only the first bound
is a cycle count.

The bound on a response that the interface gives (interface, section
Outstanding commands and order) follows from the same steps, with both clocks
running and no reset near.

- The command FIFO takes the command at the ring edge after its header, and
  the unit pops it at most four core edges later (two synchronizer flops, one
  more if the first is metastable, and the pop).
- A memory command's response is pushed at A4, at most 15 core edges after C0,
  and any other at C2.
- The push is therefore at most 8 + 4.3 + 16.0 = 28.3 ns after the header's
  ring edge at 937.5 MHz (27 ns at 1000 MHz). The ring side sees the response
  at the fifth ring edge after the header, or the sixth if its first flop is
  metastable.
- A command that waits behind another is popped at the edge after the earlier
  response is pushed, and its own response is pushed at most 16 core edges
  (17.1 ns) later. The earlier response was ready at least one ring cycle
  after its push, so the later one is ready within five ring cycles of it.

Six ring cycles therefore bound both cases.

Lane interface
^^^^^^^^^^^^^^

The unit drives one set of signals to every lane and three enables to each
lane, and each lane returns one registered word. The slot and field work is
done in the lanes, next to their macros, to keep the buses that cross the
columns narrow.

===============  ========  =========  =========================================
Signal           Bits      Direction  Use
===============  ========  =========  =========================================
``cfg_own``      1         to all     the unit owns the lane's macro ports
``cfg_row_we``   1         to all     the row store access is a write
``cfg_addr``     8         to all     row key, or contract in bits 5:0
``cfg_select``   2         to all     slot of the row, or field of the contract
``cfg_wdata``    32        to all     the command's data word
``cfg_row_ce``   1 a lane  to one     row store access
``cfg_bank_re``  1 a lane  to one     bank read
``cfg_bank_we``  1 a lane  to one     bank write
``sat_clear``    1 a lane  to one     clear of the lane's saturation flag
``cfg_rdata``    32 a      from each  read word, registered in the lane
                 lane
``busy``         1 a lane  from each  a fill in flight up to its last bank
                                      write
``saturated``    1 a lane  from each  the lane's saturation flag
===============  ========  =========  =========================================

- A hedge entry read registers the selected slot of the row store's output.
- A hedge entry write writes back the row still held on the row store's
  output from its read, with the selected slot replaced by ``cfg_wdata``. A
  write does not disturb the macro's output, so the other three slots go back
  unchanged.
- A field read registers ``INV_LO`` as it is, or ``INV_HI`` or ``GAIN``
  sign-extended from 16 bits.
- A field write places ``cfg_wdata`` in bits 31:0 and its bits 15:0 in bits
  47:32 and 63:48, and the write mask picks the field.

The read word is registered in the lane so that no path runs in one cycle from
a macro's output over the long wires to the unit.

Keys without a lane
^^^^^^^^^^^^^^^^^^^

At ``LANES = 3`` a fill with a key from 192 to 255 takes its dispatch slot
but loads no broadcast register (interface, section Hedge rows). Rows 192 to
255 of lanes 0 to 2 can be written and read over the ring but are never used.

Protocol models
---------------

Two models written in Murphi check the rules of the ring node and the lane
exhaustively. ``make model`` builds and runs them with eight threads and a
limit of five minutes a run. It is not part of CI, and it needs the ``rumur``
package. A run that reaches the limit fails. The ring model is run five times
from one source: three times with the clearing logic of releases 1.8 and 1.9,
which must pass, at three cuts, and once each with that of releases 1.2
(carried by 1.7) and 1.1, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - Run
     - Cut
     - Proves
     - Result (run r29)
   * - ``ring``
     - one reset pulse after the first, one stop of ``core_clk``
     - every safety check below, every cover but that of a second stop, and
       both liveness properties
     - passes, 2,503,254 states in 209 s, every cover reached
   * - ``ring_two_pulses``
     - two pulses after the first, no stop
     - every safety check and both liveness properties; the covers are
       dropped, since those of a stop cannot be reached
     - passes, 1,175,506 states in 100 s
   * - ``ring_two_stops``
     - one pulse after the first, two stops
     - every safety check and cover; the liveness properties are dropped,
       since with them the cut took 491 s
     - passes, 5,681,672 states in 51 s, every cover reached
   * - ``ring_1_7``
     - as ``ring``, with the 1.2 clearing logic
     - must fail
     - fails as it must in 1 s, "accepted command answered RESET from the
       queue with no reset since it was taken"
   * - ``ring_1_1``
     - as ``ring``, with the 1.1 clearing logic
     - must fail
     - fails as it must in 2 s, on a failed assertion
   * - ``lane``
     - as described below
     - every check of the lane model
     - passes, 779,904 states in 4 s

The ring model holds one ring node slot by slot with the rules of Ring node,
both sides of the crossing FIFOs with their own pointers, entries and
clearing, the clearing handshake with the missed-reset requests and the core
side's open level, ``core_clk`` stopping and starting, both reset inputs under
the rules of the interface (interface, section Resets), a ring master with
four tags, and other nodes' traffic as any whole frames, cut frames included.
Its safety checks are these.

- Every consumed command is answered exactly once, accepted ones in arrival
  order. ``BUSY`` comes only with the queue full, and a refused command is
  never answered ``OK``. No frame is split, and the master always has a free
  tag.
- ``OK`` never carries the response of another command, an entry already
  read, or a response to a command from before a reset.
- The core never reads a command entry already read or never written, and
  never carries out a command from before a reset once its side of the
  crossing has cleared.
- After a core reset the core domain is reset, and after either reset the
  core side of the crossing clears, within 10 ring cycles of ``core_clk``
  running.
- An accepted command is answered ``RESET`` from the queue only if a reset
  input fell after it was taken, or at most three ring edges before, which a
  late change that the first synchronizer flop misses still allows.

The two liveness properties are that every command is answered once resets
stop, and that the node serves commands again once resets stop. Covers show
each reset released during a stop with a command queued in the node, in the
command FIFO and in the response FIFO, a reset that falls and rises inside
one stop, a command from before a reset carried out as ``core_clk`` starts,
a command refused by the core side's open level alone in a stop, and the same
in a second stop with the core domain frozen in its catch-up reset.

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

The 1.2 logic fails as it must. The resets are released while ``core_clk`` is
stopped with the core side in reset, and the flag falls. A command is taken
before the core side, after the restart, raises the flag again, and is then
answered ``RESET`` from the queue. With that case ruled out, the 1.2 logic
also fails at two stops on a reset missed in the first stop and a second stop
just after the acknowledgement is seen (run r29). The 1.1 logic fails several
checks, for example a core domain never reset after a core reset pulsed
wholly inside a stop, and which one the threads report first varies.

What the cuts leave out
^^^^^^^^^^^^^^^^^^^^^^^

The node's queue and both FIFOs are cut to two entries and the tags to four,
because four entries ran past five minutes, so ``BUSY`` is checked at a full
queue of two. After the power-up reset the runs allow at most two more
pulses of either input and at most one stop of ``core_clk``, in the
combinations of the table. These traces are left out:

- a third stop of ``core_clk``, and a third pulse after the first;
- the liveness properties with two stops;
- two pulses together with a stop. Its safety checks and covers passed once
  outside ``make model`` with the 1.2 logic, in 39,725,520 states and 348 s
  on eight threads (run r28), and its liveness is not proved.

The reset-stop bench drives resets released during a stop in simulation, but
not exhaustively (sign-off notes, section Own checks).

Only one node is modelled, and the address is folded into the tag. There are
no data values and no ``ADDRESS`` status. The configuration unit carries out a
command in one step, and fills, records and ``LIMIT`` are reduced to whether
the core domain has been reset. A stop or start of ``core_clk`` inside a ring
cycle is only modelled through the early and late changes above, and
metastability in the pointer synchronizers is not modelled. The status
synchronizers into the ring domain miss a change together, so skew between
the open level's synchronizer and the acknowledgements' is not explored in
``make model``. With the open level missing on its own, the two-stop cut
passed its safety checks and covers (7,288,996 states, 120 s) and the
two-pulse cut passed with liveness (1,755,248 states, 283 s), once each
outside ``make model`` (run r29).

Lane model
^^^^^^^^^^

The lane model holds the entry stages, the forwarding and the bank's read and
write edges cycle by cycle, with the dispatch spacing, every compacted row of
up to four entries on two targets, and the configuration unit's hold, drain
and access. It checks that every update sees all earlier updates of its
contract, never uses a corrupt read and carries the bank's gain, that
``row_q`` is never reloaded with entries left, and that the hold waits at most
9 busy edges. The inventory counts modulo 4 with one added for each entry, the
gain has one bit, and rows are arbitrary for each fill. Row store contents
and the hedge entry read-modify-write are not modelled, only that the lane is
empty at the access. Nothing after the bank write is modelled (rounding, gain
multiply, records), nor ``LIMIT`` staging, the fill FIFO, resets or the
``INV_LO`` and ``INV_HI`` split. The lane's liveness check ran past five
minutes and is replaced by the bound on the hold's wait.

What the models decided
^^^^^^^^^^^^^^^^^^^^^^^

The models found these cases in the plan as first written.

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
   * - Ring
     - an acknowledgement left high from before a clock stop covered a new
       reset (release 1.2, run r14)
     - a view is covered only by a rise of the acknowledgement, a request is
       raised only after the acknowledgement has been low for two edges, the
       clearing flag is loaded from the next value of the requests,
       ``wait_unseen_q`` rises only out of reset with the flag low and not
       yet seen, and the core side also holds while it sees the flag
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

Floorplan
---------

The floorplan follows the data flow from west to east, with a west strip, one
column a lane between its row store and its bank, and an east strip. One set
of scripts builds both layouts by the rules below, and the compact layout's
figures are given where they differ.

Outline
^^^^^^^

The outline is a rectangle twice as wide east to west as it is tall, at 54%
starting utilization. It was fixed at RTL freeze, on the RTL of commit
656ba03. Flops count at the size of the scan flops that replace them after
the floorplan. The core margin of 2.16 um is the least step on which rows,
sites and M4 tracks meet, so a row store flush with the south edge has its
pins on tracks. A core H high and 2H + 4.32 um wide gives a die twice as wide
as it is tall. The compact layout takes the same derivation at 64%, from the
netlist of release 1.5.

========================================  ===============================  ===============================
Item                                      Released layout                  Compact layout
========================================  ===============================  ===============================
Netlist                                   frozen RTL, ``LANES = 4``,       release 1.5, 21,149 cells
                                          20,541 cells (4,866 flops)
Standard cells with scan flops            3,457 um2                        3,518 um2
Macros, 4 x 1,404.5 + 4 x 234.1 um2       6,554 um2 (estimate)             6,554 um2 (estimate)
Core area at the utilization              (3,457 + 6,554) / 0.54           (3,518 + 6,554) / 0.64
                                          = 18,539 um2                     = 15,738 um2
Height H of a (2H + 4.32) x H um core     95.20 um, rounded up to 353      87.63 um, rounded up to 325
                                          rows of 0.27 um                  rows
Core, starting utilization                194.94 x 95.31 um, 53.9%         179.82 x 87.75 um, 63.8%
Die                                       199.26 x 99.63 um (19,852 um2)   184.14 x 92.07 um (16,954 um2)
========================================  ===============================  ===============================

The specification allows one row either way, a die of 19,740 to 19,961 um2.
The outline stays
frozen when the RTL changes, and from RTL freeze on an RTL change needs a
reason from a report, a review or a failing test. The floorplan takes its row
count from ``CORE_ROWS`` and logs beside it the count that the starting
utilization would give. The RTL of release 1.9 would take 354 rows at 54%,
so the frozen core of 353 rows starts at 54.2% (run r30).

The floorplan check holds each layout's core to exactly ``CORE_ROWS`` rows,
and that count to the layout's starting utilization within one row for the
synthesized netlist. It must fail the placed layout rebuilt at the other
layout's row count (``OTHER_CORE_ROWS``). After placement the utilization,
taps and macros included, must lie between ``CORE_UTILIZATION`` less 1 point
and plus 8 points, which leaves the clock tree and hold repair their room.

Size
^^^^

Four lanes, the most that the specification allows, give 20,533 synthesized
and about 26,000 placed standard cells with every unit at full size, so the
planned size is about 26,000 placed standard cells, not the estimate of 50,000
made before synthesis (design review R10). We add no logic and cut none to
meet a size. The size counts the standard cells of the final layout, spares
included, and leaves out taps, end caps, fillers, decaps and macros. One lane
is about a fifth of the cells, so ``make size-check`` holds the final layout
to 26,000 within 10% (23,400 to 28,600), which shows a lost or a duplicated
lane. At ``LANES = 3`` the plan would be about 21,000 cells with the same band
(design review R27).

Strips and columns
^^^^^^^^^^^^^^^^^^

Every macro has a halo of 1.08 um at its sides and 0.54 um at its ends. A
strip is never narrower than 15 um, because tap insertion can leave a row
piece under 14 um beside a macro without taps, and because each strip takes
the port and hold buffers of more than 300 pins. Both strips come to that
width (15.012 um, 278 sites), although their own cells would need about 5 um.
The lane columns share the rest, (194.94 - 2 x 15.012) / 4 = 41.229 um,
rounded down to 763 sites (41.202 um). In the compact layout that is
(179.82 - 2 x 15.012) / 4 = 37.449 um, or 693 sites (37.422 um). The east
strip takes the remainder, 15.120 um in both layouts. Positions below are in
die coordinates, in which the core starts at 2.16 um.

Taps are inserted at a distance of 25 um, so the taps of a row stand 50 um
apart, staggered by 25 um from row to row, with an end cap at each end of
every row piece. The floorplan check holds every row piece to a tap flush
with each of its ends, and every site to within 25 um of a tap in its own
row. No row piece is longer than 50 um (the longest is 46.76 um), so the end
taps alone meet the bound. The shortest pieces lie beside the macro halos,
13.93 um in the west strip and 13.96 um where a lane's macros overlap (10.18
um in the compact layout), and each has a tap at both ends (design review
R26).

Fences
^^^^^^

Every standard cell belongs to one unit, and each unit is fenced into its
place in the data flow. Registers, clock gates and macros keep their RTL names
through synthesis, so their unit comes from the name. Every other cell counts
the register and output pins of each unit that its fan-out reaches through
unnamed cells and takes the unit with the most, so a buffer changes no count.
A cell whose pins are split evenly (a decode that feeds every lane alike), or
that reaches no unit's pin (a scan output buffer), takes the unit of most of
its drivers, which puts it with the dispatch or configuration logic. A tie
that the drivers cannot settle goes to the first unit in the data flow among
those reached (run r10). The flow applies the rule once, to the synthesized
netlist at the floorplan. The floorplan check and the layout picture apply it
to every cell that they read, so they count a repair buffer by what it
drives.

==============  ===========================  =================================  ======================
Fence           Cells                        Place (x, y in um)                 Rows, use at floorplan
==============  ===========================  =================================  ======================
West            fill FIFO, dispatch,         west strip, 2.160 to 17.172        1,339 um2, 26%
                market-data stage 1
Lane ``l``      the lane's logic             its column, 17.172 + 41.202 ``l``  2,062 to 2,134 um2,
                                             to 58.374 + 41.202 ``l``           30 to 32%
Ring            ring node, crossing FIFOs,   181.980 to 195.588,                634 um2, 52%
                configuration unit, reset    y = 48.600 to 97.470
                synchronizers
East            requote output registers     181.980 to 195.588,                632 um2, 14%
                                             y = 2.160 to 48.600
``md_stage2``   market-data stage 2          195.588 to 197.100                 144 um2, 73%
                registers and their gate
==============  ===========================  =================================  ======================

A fence without a y range runs the full core height, and ``md_stage2`` is a
region rather than a fence. In the compact layout the lane fences start at x =
17.172 + 37.422 ``l``, the ring and east fences lie at x = 166.860 to 180.360
um and meet at y = 37.800 um, and the ``md_stage2`` region is 1.620 um wide
(30 sites, 75% used with scan flops). A compact lane's rows are 44 to 46%
used at the floorplan.

- A lane's column is fixed by its macros, and its free rows come to three
  times its cells, which leaves the clock tree and repair their room.
- The ring fence takes the north end of the east strip, where the strip has
  rows to spare, and is sized for the ring's cells at half density:
  332.5 / 0.5 / 13.608 = 48.87 um, or 181 rows. The east fence takes the
  rest of the strip.
- Market-data stage 2 drives the east pins with 555 ps left after its clock,
  but the placer feels equal pulls from stage 1 and the pins. It is held in a
  region at the east edge of the core, sized for its 290 registers and their
  clock gate at 60% (1.512 um). Buffers that the tree and repair put into it
  are taken out before each legalization and join the fence beside it.

All fences are exclusive, because the placer closes every region to the cells
of other regions whatever its type, and together they cover the core. Global
placement therefore does not buffer, since its buffers would find no row, and
repair buffers afterwards. Before every legalization each cell added after placement joins
the fence that it stands in, or the nearest one when it stands in none (a
buffer at a pin). The tree builder finds no room inside fences, so they are
lifted while the tree is built and set again before it is legalized (run
r09).

The floorplan check holds each lane to at least 95% of its cells, without the
clock tree, inside its column, and the ring unit to 80% inside the east
strip. The cells of a lane outside its column are repair buffers on nets that
cross columns. The ring's bound is lower because its status and read-back
nets, about 130 of them, come from every lane, and the repair buffers along
them stand in the columns and drive ring cells. The shares of the final
layouts are in the sign-off notes (sign-off notes, section Results).

Macros
^^^^^^

=========  ==================================================  ===========  ======================
Macro      Lower left corner in lane ``l``'s column            Orientation  Pin edge
=========  ==================================================  ===========  ======================
Row store  flush on the south core edge at the column's west   MY           east, facing the lane
           side, x = 17.172 + 41.202 ``l``, y = 2.160                       logic
Bank       6 nm below the north core edge at the column's      MX           west, facing the
           east side, x = 50.014 + 41.202 ``l``, y = 69.464                 accumulator
=========  ==================================================  ===========  ======================

The bank's pins lie on its west edge and span 0.10 to 25.73 um of its 28 um
height, so the flip about its horizontal axis does not change their access.
The bank is lowered by less than one M4 pitch (6 nm at 353 rows) to put its
pins on M4 tracks (design review R32). The floorplan check holds every macro
to its edge, orientation and pin side, and every macro pin to an M4 track.

The core (95.31 um) is lower than a row store and a bank one above the other
(112 um), so the two macros of a lane overlap in height, from y = 69.46 to
86.16 um (from y = 61.88 um in the compact layout). There the lane logic has
41.202 - 16.72 - 8.36 = 16.12 um of row. Each bank abuts the next lane's row
store, and lane 3's bank abuts the east strip, so no short row piece is left
between them. A bank and the row store that it abuts cover their column
boundary from the south core edge to the north one. The three inner boundaries
are therefore closed to M1 to M4, and every net that crosses one runs on M6.

Pins
^^^^

======  ==============================================================  =====  ==========  ===========
Edge    Ports and layer                                                 Pins   Span (um)   Pins per um
======  ==============================================================  =====  ==========  ===========
West    ``md_in_*`` on M6 over the core height                          289    95.4        3.0
West    ``fill_*`` on M4 at the middle, next to the FIFO                34     16.3        2.1
East    ``md_out_*`` on M6 over the core height                         289    95.4        3.0
East    ``rq_*`` on M4 beside the east fence, lane 0 south              132    45.9        2.9
North   ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n`` on  68     13.1        5.2
        M5 over the ring fence
South   ``core_clk``, ``scan_en``, ``core_rst_n``, ``scan_*`` on M5      19
======  ==============================================================  =====  ==========  ===========

The track supply is 20.8 per um on M4 and M5 and 15.6 per um on M6, so no
edge uses more than a quarter of it. Pins are spread evenly over their span,
each on the nearest free track, and their positions are given in the
integration notes (integration notes, section Outline and pins).

- Bit ``i`` of ``md_in_data`` and bit ``i`` of ``md_out_data`` sit on the
  same M6 track, so the bus runs straight across.
- The ring pins take one M5 track in four (0.192 um) and must all stand over
  the ring fence. They need 13.056 um of the fence's 13.608 um (13.500 um in
  the compact layout). A ring fence too narrow for them stops the floorplan
  with an error.
- The middle of the south edge (x = 99.63 um) lies where lane 2's row store
  begins, so ``core_clk`` and ``scan_en`` stand 3 um clear of it in lane 1's
  logic, with ``core_clk`` at x = 94.67 um (design review R11). Every south
  pin stands at least 3 um clear of the row stores.
- ``core_rst_n`` enters at x = 190.7 um, about 50 um from its two
  synchronizers at the foot of the ring fence, because its bound of one core
  period counts from the port, less the 500 ps input delay (run r10).
- The scan input and output of each core chain sit together below the
  chain's part of the core, and those of chain 7 below the east strip.

The floorplan check holds every port to its edge and layer, ``core_clk`` and
``core_rst_n`` off the row stores, and every ring pin over the ring fence on
M5. In the compact layout the market-data pins stand below the banks
(``MD_PINS_BELOW_BANKS``), because the configuration buses need the banks'
band of M6 there (run r25). At ``LANES = 3`` the east edge has 388 pins.

Routing across the macros
^^^^^^^^^^^^^^^^^^^^^^^^^

Over the macros M6 is the only horizontal layer. It has 1,556 tracks over the
released die's height, and the 18 pairs of M6 power straps take 12 tracks
each, which leaves 1,340 (about 1,438 and 1,234 with 17 pairs in the compact
layout). The configuration buses run east from each lane to the
configuration unit in the ring fence (section Lane interface).

====================================================  =========  =========  =========
Wires crossing the boundary between lanes             0 and 1    1 and 2    2 and 3
====================================================  =========  =========  =========
Market data                                           289        289        289
Broadcast (key, quantity, limit, load)                40         40         40
Records heading east                                  33         66         99
Configuration buses, with limit and hold to dispatch  89         125        161
Total, and share of the 1,340 free tracks             451 (34%)  520 (39%)  589 (44%)
Share of about 1,234 free tracks, compact layout      37%        42%        48%
====================================================  =========  =========  =========

The data path alone takes at most 428 tracks (32%). The configuration buses
cross each boundary with 44 shared wires, 36 for each lane to the west of it
and the 9 limit and hold wires to dispatch, so the boundary between lanes 2
and 3 is the tightest cut. The ring's 68 wires cross no boundary.

Hold plan and soft blockages
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each lane has 280 macro inputs (138 on the row store and 142 on the bank),
1,120 in the block. At FF a macro input needs 50 ps of hold (estimate) plus
the 8 ps of uncertainty, while the fastest RVT flop gives about 33 ps of
clock-to-output. With ideal clocks every such path is short by about 25 ps,
and with leaf skew and OCV by up to about 45 ps. Hold buffers of about 12 ps
would take two to four a pin, 2,200 to 4,500 in the block.

We meet the macros' hold with an earlier clock on the macro pins instead, a
lead of 40 to 50 ps at FF over the mean register arrival (section Clock
tree). At SS the lead is about twice that. It comes out of the flop-to-macro
paths, which are short address and data wires with large slack, and goes to
the macro-to-flop paths. The row stores' write data from the configuration
unit pay the lead at SS, which sets the top of the window.

The remaining hold buffers are budgeted at 2,500 (150 to 180 um2, under 1% of
the core): 1,350 on scan shift paths at the kit's ratio of one buffer to 3.6
scan flops, 500 on flop-to-flop paths without logic (delayed copies and
pipeline shifts), and 650 of margin, which includes macro inputs that the
lead misses.

The flow's constraints leave ``scan_en`` free, so that the shift paths get
their hold repair. The placer gets a soft blockage in front of each macro's
pin edge, deep enough for five hold buffers (``BUFx2``) on every input at
half density and at least 2.16 um deep. That comes to 2.16 um at a row store
and 3.73 um at a bank, 286 um2 a lane. The blockages keep global placement
out of the space that the hold buffers for the macro inputs need, and the
floorplan check holds every macro to one over its whole pin edge.

Clocks, resets, gating and scan
-------------------------------

============  ===================  ==============  =============================================
Clock         Mode ``func``        Mode ``shift``  Registers
============  ===================  ==============  =============================================
``core_clk``  1.0 or 1.06667 ns    10 ns           all but the ring node and the ring side of
                                                   both FIFOs
``ring_clk``  8 ns                 10 ns           ring node, ring side of both FIFOs
============  ===================  ==============  =============================================

The core period is that of the speed grade (1000 or 937.5 MHz). The two clocks
are asynchronous, and there are no clock muxes or dividers. Every crossing is
a Gray pointer bit, a clearing flag or a reset into a two-flop synchronizer,
or FIFO data read through a mux that a synchronized pointer qualifies. Each
crossing path is bounded by a maximum delay of one core period, measured
without clock latency, and has no hold check.

Resets
^^^^^^

Both resets are asynchronous active-low inputs. Each enters every domain that
it acts on through a two-flop synchronizer of that domain and then acts
synchronously, so every register can be a plain scan flop (ASAP7 has no scan
flop with an asynchronous reset). There are four synchronizers.

======================  ============  ============================================
Synchronized reset      Clock         Acts on
======================  ============  ============================================
core reset              ``core_clk``  every core register with a reset value,
                                      including ``LIMIT`` and the core side of the
                                      crossing
ring reset              ``ring_clk``  the ring node, including its queue, and the
                                      ring side of the crossing
ring reset in the core  ``core_clk``  the core side of the crossing, and through it
                                      the configuration unit's command
core reset in the ring  ``ring_clk``  the ring side of the crossing and the ring
                                      node's view of the core reset
======================  ============  ============================================

What each reset does at the ports is given in the interface (interface,
section Resets), and the window in which the ring node answers ``RESET`` is
given in ring edges under Ring node. Inside the block a reset of either domain
also clears both crossing FIFOs (section Clearing handshake). After a core
reset the commands and responses lost with them are answered ``RESET`` from
the node's queue, and after a ring reset they get no response.

Each reset must be held low for at least four ring cycles (32 ns), whatever
``core_clk`` does. A reset given while ``core_clk`` is stopped is covered in
section Missed resets. The length follows from the synchronizers and the
clearing handshake:

- A synchronizer's first flop may go metastable at the edge nearest a change,
  so a low level is sampled cleanly by at least one ring edge only if it lasts
  two ring periods (16 ns). A shorter core reset could be missed by the ring
  domain, and the core side of the crossing would then wait for ever for the
  ring side's clearing flag.
- The ring node must see every core reset at a ring edge at which the core is
  still in reset, so that the window of ``RESET`` answers overlaps the core's
  own reset. The ring domain's view starts up to three ring edges (24 ns)
  after the input falls, and the core domain's reset ends two or three core
  edges (2.0 to 3.2 ns at either grade) after the input rises. The input
  must stay low for 24 + 8 - 2.0 ns, about 30 ns.
- The clearing handshake adds no length of its own. Its last step waits for
  the ring side's flag to fall after the reset has ended.

Four ring cycles cover both conditions. The core domain is then in reset for
about 30 core cycles, which clears every pipeline of the core, since each
register with a reset value takes it at the first edge. The fill FIFO's
pointers and count are the one exception: they take it one edge later, from a
register of the reset, so that a fill taken at the first edge, where
``fill_ready`` falls, is stored before it is lost with the others. At that
later edge the FIFO's head is not valid, so dispatch pops nothing, and
``fill_ready`` is registered from the cleared count. A reset that the core
domain sees for one cycle only, which a restart of ``core_clk`` just before
the input rises gives (section Missed resets), therefore clears the FIFO as a
longer one does: dispatch has left the reset at that edge, but it reads the
FIFO as empty, and ``fill_ready`` is high again from the third edge after the
input rises. No other state of the core domain is cleared after the first
edge of its reset.

Clock gating
^^^^^^^^^^^^

Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable.

==============================================  ======================================
Gated group                                     Enable
==============================================  ======================================
Each FIFO entry                                 its write
Each lane stage's data registers, ``row_q``     that stage's valid or load
Market-data stage 1 data                        ``md_in_valid``
Market-data stage 2 data                        stage 1's valid
Requote output data                             the lane's record valid
Lane configuration read word                    a configuration read of that lane
Configuration registers                         their load, or the reset for ``LIMIT``
==============================================  ======================================

Valid flops are never gated. A gated group with a reset value has the reset
in its enable, or the reset would never reach it. Stage 2 of the market data
is gated by stage 1's valid and not by the input valid, which would hold a
stale word (design review R5).

Clock tree
^^^^^^^^^^

The tree builder balances the core clock's registers from the ``core_clk``
pin with the fences lifted (section Fences), within 30 ps of skew
(``CTS_MAX_SKEW``, since the port registers must stay within 5% of the period
of the mean arrival) and 50 ps of slew. The flow then reshapes the tree so
that the registers of one lane share it as far down as possible and the
macros take an early clock. Every figure of a group, a lane or a lead is
taken over all the registers that it names. The aims are:

- Each lane's gated groups end within 10 ps of each other at SS, a group's
  figure being the mean arrival of its registers.
- Each macro's clock pins lead the mean arrival of all ``core_clk`` registers
  by 40 to 50 ps at FF (section Hold plan and soft blockages).
- Sign-off's register skew is no worse than release 1.2's 51.2 ps (run r13).

The steps after the tree builder are these.

#. Lane trunks. The tree builder spreads a lane's eleven clock gates over
   several branches, and the 5% derates on the unshared tree cost about 44 ps
   on each inter-stage path (run r11), so each lane gets a trunk. A feed
   buffer on the root net, on the line from the root buffer to the lane,
   drives a trunk buffer at the centre of the lane's gates. The trunk drives
   every gate through a copy of the buffers that stood between the third
   level and the gate, or through a new one, so every gate has a buffer to
   trim it. The trunk takes the smallest size (``CTS_TRUNK_BUFFERS``) that
   leaves no gate later than the tree builder had it.
#. Lead buffers. Every leaf net gets one buffer in front of its flop loads,
   of the leaf driver's size, and the macros hang on the undelayed side. A
   second buffer in this chain cost about 5 ps of setup and was removed (run
   r22).
#. Lane balance. Each gate's trim buffer (``CTS_TRIM_BUFFERS``) is sized so
   that its group meets the lane's target, with the SS error counted twice
   and the FF error once. The target is the core's mean arrival, or 3 ps
   before a group that its fastest trim leaves later than that, so a lane is
   never moved later as a whole. A group that the slowest trim leaves more
   than 2.5 ps early gets up to three delay buffers in front of its gate, and
   a group still more than 2 ps off is trimmed once more.
#. Leaf balance. Each leaf net of registers outside the gated groups (valid
   flops, spare flops, the FIFO and configuration groups) that comes more
   than 5 ps early gets delay buffers, aimed at its lane's target or at the
   core's mean.
#. Macro clocks. Each macro gets a buffer at its clock pins and a second at
   the driver of the tree net that it hangs on, so the wire to the macro does
   not load the tree. Every net from the nearest ungated leaf up to the root
   and every size of the two buffers (``CTS_MACRO_BUFFERS``) is tried, and
   the pair nearest a lead of 46 ps at FF (``CTS_MACRO_LEAD``) is kept.
   The tree builder ignores clock latency set on pins, which is why the flow
   builds the lead itself.

The scan chains are then ordered along the tree (section Scan), and repair
keeps 10 ps of setup and 5 ps of hold, shift paths included. The stage's log
and ``make clock-report`` give each group's mean arrival at SS and FF, each
lane's spread, each macro's lead at FF and the register skew. The figures of
the final layouts are in the sign-off notes (sign-off notes, section
Results).

Scan
^^^^

Scan uses plain flops with a mux in front, swapped in after the floorplan,
stitched in placement order after global placement and ordered again along the
clock tree at the tree stage (run r07). There are eight chains, seven in the
core domain and one in the ring domain. The core's flops are shared out evenly
over chains 0 to 6, and chain 7 holds the ring node, the command FIFO data and
the ring-side pointers on ``ring_clk``. No chain crosses a domain or ends on a
synchronizer's first flop. The RTL declares ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``, with the outputs tied low until the chains are stitched.
The chains' lengths are given in the integration notes (integration notes,
section Scan). Spare flops stay off the chains until a fix uses them (section
Spare cells).

Power
-----

The block has one supply domain (VDD at 0.7 V and VSS) and no power gating.
It draws most of its power in the eight SRAM macros.

Power grid
^^^^^^^^^^

The grid is sized for the loads below, the plan's estimates at 937.5 MHz,
since the macros have typical-only views.

==================================================  ==========  ==============
Load                                                Power (mW)  Current at
                                                                0.7 V (mA)
==================================================  ==========  ==============
Row store (Liberty 2.65 plus 1.35 from the limits)  4.0 each    5.7
Bank (Liberty only)                                 5.2 each    7.4
Standard cells                                      about 15    21
Block, four lanes                                   about 52    74
==================================================  ==========  ==============

The macros' Liberty already charges 1.345 pJ on each edge of every clock pin,
plus leakage, so the limits add only what the row store lacks of the
specification's 4 mW, and nothing to the bank (design review R8). At 1000 MHz
the row store's 4 mW scales to 4.27 mW, and the limits of that grade add 1.44
mW to it. A bank draws 7.4 mA through 234 um2, which is 31.7 uA/um2, about ten
times the block's average of 3.3 uA/um2 and eight times a row store's.

===========  ====================================================  ==========  ===================
Layer        Use                                                   Width (um)  Pitch of a VDD and
                                                                               VSS pair (um)
===========  ====================================================  ==========  ===================
M1, M2       rails along every row, doubled on M2 for the vias     0.018       0.54
             up to M5
M5           straps                                                0.12        5.4
M5           macro grid over each row store, on its M4 rails       0.12        2.16
M5           macro grid over each bank, on its M4 rails            0.12        0.72
M6           straps                                                0.288       5.4
M7           straps                                                0.544       10.8
M8           straps                                                1.6         10.8
M9           straps and supply pins                                1.6         10.8
===========  ====================================================  ==========  ===================

Signals stay on M1 to M7, and M8 and M9 carry power only. Outside the macros
the straps take about 7% of the M5 tracks, 14% of M6 and 13% of M7. M6 keeps
its straps narrow and sparse because the market-data bus and the broadcast
cross the block on it. The banks are the worst spots of the grid, so each
bank's macro grid has its M5 straps three times as dense as a row store's.
The default via arrays from M6 to M7 and from M8 to M9 break the cut spacing
rules of the kit's deck, so their cuts are spread. Every M9 strap is a supply
pin, 18 a rail in the released layout and 17 in the compact one (integration
notes, section Supply pins).

IR drop
^^^^^^^

The specification's limit is a static drop of 3% a rail, 21 mV of the 0.7 V
supply. The block's drop, from its M9 pins, adds to that of the chip's grid up
to those pins, so the 3% is shared between the two levels. The block's share
is the same for both layouts (integration notes, section Power and IR drop).

The worst spot is VDD at a bank. The plan estimated 11.2 mV there, with the
kit's resistances and an M7 and an M9 pair centred over each bank. The vias
from the bank's 19 M4 rails up to M9 give 7.8 mV of it, the largest 2.3 mV
from M6 to M7 on 26 cuts, and the straps 3.5 mV. That leaves about 10 mV for
the kit's via resistance and the bank's typical-only power. Standard-cell
regions, at a tenth of a bank's current density, drop a few millivolts
(estimate). The built grid has its M7 to M9 straps on a regular 10.8 um pitch
instead, so sign-off's power and IR check decides the drop at the banks
(sign-off notes, section Results).

Spare cells
-----------

The block carries clusters of spare cells so that a late fix can be made in
metal alone. They are placed at detailed placement, before the clock tree.
Each cluster holds one scan flop, nine gates and two ties, all RVT and of size
x1 or larger, in 5.45 um of row (1.47 um2).

========================  =====  ========================  ==================================
Cell                      Count  Inputs                    Use
========================  =====  ========================  ==================================
``SDFHx1_ASAP7_75t_R``    1      CLK on its clock's tree,  register, on ``core_clk`` or
                                 D, SI and SE low          ``ring_clk``
``NAND2x1_ASAP7_75t_R``   1      A, B high
``NOR2x1_ASAP7_75t_R``    1      A, B low
``AOI21x1_ASAP7_75t_R``   1      A1, A2 high, B low
``OAI21x1_ASAP7_75t_R``   1      A1, A2 low, B high
``XOR2x1_ASAP7_75t_R``    1      A, B low
``AO22x1_ASAP7_75t_R``    1      A1, A2 high, B1, B2 low   mux with the AOI22 or the inverter
``AOI22x1_ASAP7_75t_R``   1      A1, A2 high, B1, B2 low   inverting mux
``INVx2_ASAP7_75t_R``     1      A low                     select inverter, or Q from the
                                                           flop's QN
``BUFx4_ASAP7_75t_R``     1      A low                     buffer for a long or loaded net
``TIEHIx1_ASAP7_75t_R``   1      none                      high tie of the cluster
``TIELOx1_ASAP7_75t_R``   1      none                      low tie of the cluster
========================  =====  ========================  ==================================

The kit has no mux cell, so a 2:1 mux is an AO22 (or AOI22) with the
cluster's inverter on the select. Every input is tied to the value that does
not control the output, so a fix that uses fewer inputs than the cell has
rewires only the pins it uses. The ties drive 9 and 16 pins of their own
cluster and nothing else, and outputs are left open.

Count and spread
^^^^^^^^^^^^^^^^

A fence gets one cluster for every 400 of its standard cells at detailed
placement (``SPARE_CLUSTER_CELLS``), repair buffers included, and at least one
for each clock of its registers. Where a fence has registers of both clocks,
the flops are shared in proportion to their register counts. The
``md_stage2`` region is not a fence and gets no spares.

The fence's outline is cut into a grid of tiles of about its own shape, and
the clusters take tiles spread evenly over those that have rows. A cluster
stands at the roomiest spot near the middle of its tile, a block of three by
three bins of ``SPARE_BIN_ROWS`` rows clear of macros and of the soft
blockages in front of macro pins, which are left to hold repair. The compact
layout's bins are 4 rows instead of 8, because a spot of three 8-row bins
(6.48 um) does not fit the 6.45 um of free row in its channel between row
store and bank, and its clusters must also stand beside the accumulators. A
cluster whose tile has no spot far enough from the clusters placed before it
takes the roomiest clear spot of its whole fence. ``make spare-check`` holds
the final layout to these rules:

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
* A spare that the list of used spares does not name (section Used spares)
  keeps every other input on a tie of its own cluster and its output open,
  and its ties drive pins of their own cluster alone.

Both layouts have 55 clusters, 660 cells (runs r27, r29 and r30). The released
layout's count by fence is below, with its cells at placement in run r27 and
the compact layout's clusters beside it.

=======  ==================  ========  ================================  ================
Fence    Cells at placement  Clusters  Flops by clock                    Compact clusters
=======  ==================  ========  ================================  ================
west     1,524               4         4 ``core_clk``                    3
lane0    4,348               11        11 ``core_clk``                   11
lane1    4,699               12        12 ``core_clk``                   12
lane2    4,556               11        11 ``core_clk``                   11
lane3    4,386               11        11 ``core_clk``                   11
east     988                 2         2 ``core_clk``                    3
ring     1,794               4         2 ``core_clk``, 2 ``ring_clk``    4
Total    22,295              55        53 ``core_clk``, 2 ``ring_clk``   55
=======  ==================  ========  ================================  ================

Status
^^^^^^

The spares are legalized once, with the rest of stage ``7_dpl``, and locked
at once, so later stages leave them where they are. The gates, ties and tie
nets are also ``dont_touch``, so repair neither buffers nor resizes them. The
flops are not, because the flow inserts lead buffers in front of every
register clock pin, and an insertion in front of a ``dont_touch`` flop stops
the stage. Vt recovery skips locked and ``dont_touch`` cells, so every spare
stays RVT, and the spares count as cells in the Vt mix. Sign-off's structure
check passes with them in the layout.

A spare flop's clock pin is joined to its clock port's net before the tree is
built, so the tree builder hangs it on a leaf like any register. A clock pin
on a tie would be an unclocked register, which the flow check and sign-off's
``constrained`` check fail. The spare flops take part in the mean register
arrival from which the port budgets count.

Use in a metal-only fix
^^^^^^^^^^^^^^^^^^^^^^^

* The flop's clock needs no change. Its D pin is cut from the tie and joined
  to the fix's logic. Its output is QN, and the cluster's inverter gives Q.
* Every used flop joins a chain of its own clock by rewiring one link. The
  pin that starts the link after a chain flop (the next flop's SI, or the
  input of the link's first buffer) is cut from that flop's QN and joined to
  the spare's QN, and the spare's SI takes the chain flop's QN. The spare's
  SE is cut from the tie and joined to the chain flop's ``scan_en`` net. The
  chain grows by one flop and one inversion, so the shift bench and the test
  patterns take the new length. The link is chosen so that its next flop is
  clocked no later than the spare, ahead of any hold buffer on the link
  (design review E3).
* An unused gate input stays on its tie, which already holds it at the value
  that lets the used inputs through.
* The XOR2 is best left unused. The FF library that the flow reads lacks its
  arcs from A to Y, so the flow cannot time a path through that input at FF.

Used spares
^^^^^^^^^^^

Every spare that a metal-only fix uses is listed in ``flow/used_spares.txt``,
one a line, with its instance name first and a short note of its use after
it. A ``#`` starts a comment, and blank lines are skipped. The released
layout uses no spare, and the list has no entry.

``USED_SPARES`` names the list, and make passes it to the spare check, the
scan trace and the floorplan check on the final stage. Earlier stages are
checked against an empty list, so the floorplan check judges the placed
design in CI and runs again on the final stage (``make check
FLOORPLAN_STAGE=13_vt``, part of ``make signoff``). Each check fails on a list
that cannot be read, on a line without a use after the name, on a name listed
twice and on a name that is no spare cell of the layout.

===============================  ================================================================
Check                            Rule for the listed spares
===============================  ================================================================
``make spare-check``             A listed gate drives a load and has at least one input off its
                                 cluster's ties. A listed flop has D and SE off the ties and QN
                                 driving a load, and its clock pin stays on its leaf. A listed
                                 tie drives a pin outside its cluster.
Scan trace, ``make scan-flush``  A listed flop sits on exactly one chain, and the other flops of
                                 that chain are on its clock. A spare flop that is not listed is
                                 on no chain.
``make check``                   A listed flop sits in exactly one chain, of its own clock. A
                                 spare flop that is not listed is in no chain.
===============================  ================================================================

Each check is also run on the final layout with one NAND2 and one flop of
cluster ``lane0_3`` rewired as a fix would, without routing. It must pass
with a list of the two and fail with a list that leaves out the flop, and it
must fail when unused spares are listed.

Layout revision
---------------

``INFO`` bits 19:16 hold the layout revision, which every metal-only fix
raises so that software can tell a fixed layout from its base (interface,
section Address map). Both layouts read 2. The configuration unit takes the
revision from the wrapper ``layout_revision`` (``u_config_unit.u_revision``),
whose parameter ``VALUE`` is set in ``config_unit.sv``. The wrapper holds one
``TIEHIx1_ASAP7_75t_R`` (``u_tie_high``, pin H) and one
``TIELOx1_ASAP7_75t_R`` (``u_tie_low``, pin L). Each revision bit is the
tie-high net where its bit of ``VALUE`` is 1 and the tie-low net where it is
0.

Synthesis keeps both cells and does not take their outputs for constants
(``dont_touch`` on the TIE cells), so each bit keeps a load pin of its own,
an A3 pin of an AO32 in the data logic of ``value_q[19:16]``. Revision 2
(``0010``) has bit 17's pin on the tie-high net and the pins of bits 16, 18
and 19 on the tie-low net. Any value from 0 to 15 can then be set in metal by
moving load pins between the two nets, with no spare cell.

The floorplan finds both cells by query and fixes them side by side in the
middle of the ring fence, with their nets ``dont_touch``. After global
placement, detailed placement moves them to the mean position of their four
load pins, legalizes them inside the ring fence and fixes them there, so that
a metal fix routes short tie nets (design review B10).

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

A range (``REVISION_RANGE``) is written as the base and the span of fixes
above it (``2 9-15``). The ranges of the two layouts are those of the
interface (interface, section Address map).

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

The gate list must be given. ``METAL_FIX_BASE`` names the routed stage that
the fix starts from (``13_vt`` by default), ``METAL_FIX_STAGE`` the new stage
and its folder (``14_metal``), and ``METAL_FIX_HOLD`` at its default of 1
holds every net that the list does not touch.

The base stage's database and DEF are copied into
``build/metal_fix/STAGE/``, so the base stage is only read, and the new
stage's database, DEF, netlist and parasitics are written there. The stage
(``flow/metal_fix.tcl``, ``flow/metal_fix.mk``) takes three steps.

#. Connect. The stage records every cell's master, place, orientation and
   ``dont_touch``, applies the list with ``dont_touch`` cleared on each cell
   and net that it touches (the database refuses to move a pin of a kept
   cell), removes the touched nets' wires and writes the connected DEF.
   Without holding, the router then routes the touched nets on the whole
   database.
#. Route, with holding only. A scratch session turns every routed net that
   the list does not touch into special wiring of the same shapes, so that
   the router routes the touched nets alone. The scratch database is thrown
   away, because the held nets cannot be made ordinary again.
#. Finish. The touched nets' wiring is spliced into the connected DEF,
   ``dont_touch`` is restored, every net's wiring is compared with the base
   stage's DEF, and the router's rule check, extraction and timing at both
   corners follow.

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
``reports/STAGE_rerouted.txt`` in the stage's folder. Holding is the default
because an incremental route also routes nets that the list does not touch
(design review E5), and with it no other net is routed again (run r23).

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
   copy of the base stage (integration notes, section Frozen comparison).
#. The bench's ring run reads ``INFO`` on a netlist written from the trial.
   It must pass with a copy of the model at 13 and fail on the ``INFO`` reads
   with the model as committed.

On release 1.5's final layout the trial moved four pins, routed the two tie
nets again and no other net, and passed every step (run r23). The revision
check also passes the trial's layout with ``LAYOUT_REVISION`` at 13.

Saturation status ECO
---------------------

Release 1.4 added the saturation status to release 1.3's routed layout in
metal alone, with 81 spare cells and no cell added, removed, resized or moved
(run r19). The plan had two registers a lane, the registered saturation test
and the flag. Release 1.3's netlist had no single net that carried the test,
so each raw test took a spare flop of its own, and the status has three
registers a lane (design review B6). The raw flops take their D pins straight
from the saturate-up and saturate-down selects of the accumulate loop, and the
flag follows one edge later (design review E1).

Fold
^^^^

Release 1.5 folds the fix into the design and lays the block out again (run
r21). The fold keeps the three registers a lane, so that its RTL stays the one
that release 1.4 proved and signed off. The locked bench is release 1.4's
patched bench byte for byte and takes every ``INFO`` value from the model
(design review B1). With the wrapper's ``VALUE`` at 1, the
synthesized folded RTL is equivalent to release 1.4's patched RTL (registers
free, ``scan_en`` held at 0, the 8 macros compared at their pins). At revision
2 exactly two points differ, ``value_q[16]`` and ``value_q[17]``. After that
proof the raw registers joined the stage 3 gated group, which is not proved
(see Saturation status).
Compact layout
--------------

The compact layout is a derivative for a smaller slot of the same shape and
neighbours. It lays the released netlist out at 64% starting utilization
instead of 54%, with the same data flow, fences, pin edges and orders, and
its figures stand beside the released layout's in the sections above. Its
outline is our own figure, beside the requirements, and every other target
binds both layouts. The released layout keeps the requirements' outline and
stays release 1.9's signed-off database, kept byte for byte and checked by
its checksum, so that a metal-only fix applies to it.

Layout settings
^^^^^^^^^^^^^^^

``LAYOUT`` on make's command line picks a layout (``released`` by default, or
``compact``). Each layout has its own build folder (``build/skew_engine``,
``build/skew_engine_compact``), and the compact one copies the released one's
synthesized netlist of 21,039 cells. Every coordinate follows from the rules
under Floorplan, and no script or coordinate table is copied for a layout.
The layouts differ in these settings only:

============================  =====================  ==========================  ==============================
Setting                       Released               Compact                     Used by
============================  =====================  ==========================  ==============================
``LAYOUT_NAME``               ``skew_engine``        ``skew_engine_compact``     build folder, sign-off
                                                                                 configurations
``CORE_UTILIZATION``          54                     64                          floorplan, floorplan check
``CORE_ROWS``                 353                    325                         floorplan, floorplan check
``OTHER_CORE_ROWS``           325                    353                         floorplan check's outline case
``MD_PINS_BELOW_BANKS``       0 (market data over    1 (market data below the    floorplan
                              the core height)       banks)
``SPARE_BIN_ROWS``            8                      4                           spare placement
``GRT_SETUP_REPAIR_OPTIONS``  none                   the repair of failing       global route stage
                                                     paths' cells only
``EXTRACTED_REFERENCE``       0                      1                           ECO and Vt recovery stages
``REVISION_RANGE``            2 and 9 to 15          2 and 3 to 8                revision check
============================  =====================  ==========================  ==============================

The reasons for ``MD_PINS_BELOW_BANKS`` and ``SPARE_BIN_ROWS`` are given under
Pins and Count and spread. The other two settings close the compact layout at
1000 MHz.

- ``GRT_SETUP_REPAIR_OPTIONS`` limits the global route stage's setup repair
  to the cells of failing paths, because a repair of the whole design sized
  it for area and gave back half the slack (run r25). The released layout
  meets its margin at that stage and runs no repair.
- ``EXTRACTED_REFERENCE`` makes the ECO and Vt recovery stages read the
  stage's SPEF and define the slow corner before they read the constraints,
  and only then define the fast corner, as sign-off does. The port budgets
  count from the register that ``at_mean_arrival`` picks when the
  constraints are read. Read before the extraction, the flow picked a
  register about 9 ps earlier than sign-off's and read the fill inputs that
  much better (run r26). ``make path-classes`` reads the SPEF first on both
  layouts.

A flow change made for the compact layout must either leave the released
layout's final DEF equal to release 1.9's checksum, which ``make signoff``
checks, or be a setting that the compact layout takes and the released layout
keeps at its release 1.9 value. The spare placement's fallback (see Count and
spread) acts only where a cluster finds no spot in its tile, which never
happens in the released layout.

Compact outline
^^^^^^^^^^^^^^^

The compact outline follows the derivation under Outline, at 64% and from the
netlist of release 1.5. Its die is 14.6% smaller than the released one, and
its own limits allow one row either way (16,850 to 17,060 um2).
Targets
-------

Each target binds both layouts, except the outline, which each layout has of
its own, and timing is judged at both grades. Release 1.9 is measured against
these targets in run r30 (sign-off notes, section Results).

======================  ===========================================  ================================
Target                  Value                                        Judged by
======================  ===========================================  ================================
Core clock              1000 MHz, and 937.5 MHz as the second        sign-off of each grade, both
                        grade, at SS, 0.63 V, 100 C, 5% OCV, hold    modes
                        also at FF
Ring clock, scan shift  125 MHz, 100 MHz                             sign-off
Uncertainty             32 ps setup, 8 ps hold                       sign-off
Port budgets            as under Port budgets                        sign-off
Throughput, latency     at most 4.0 cycles a fill, first record      ``fill_interval_cycles``,
                        within 13 cycles and last within 16          ``first_requote_cycles``,
                                                                     ``last_requote_cycles``,
                                                                     ``+test=workload``
Records                 bit-exact against the reference model        every bench run
Ring node, lane rules   every model property                         ``make model``
Reset length            4 ring cycles, alone and together            ``+test=core_reset``,
                                                                     ``+test=ring_reset``,
                                                                     ``+test=both_reset``
Size                    about 26,000 placed standard cells within    ``make size-check``
                        10% (see Size), 8 macros
Outline                 W = 2H at the starting utilization within    floorplan check, sign-off
                        one row, released 54% and a die of 19,740    (``die_area_um2``) of each
                        to 19,961 um2, compact 64% and 16,850 to     layout
                        17,060 um2
Pins and layers         edges as under Pins, signals M1 to M7,       floorplan check, sign-off
                        power M8 and M9
Hold buffers            within the budget under Hold plan and soft   clock tree stage's log
                        blockages
IR drop                 3% a rail (21 mV)                            sign-off power and IR
Scan                    8 chains, 7 core and 1 ring                  ``make scan-flush``, floorplan
                                                                     check
Vt mix and leakage      SLVT at most 28%, RVT at least 35% of        Vt report on the final netlist
                        standard cells, leakage at TT, 25 C,
                        before and after recovery
======================  ===========================================  ================================

Timing and Vt plan
------------------

Flop to flop
^^^^^^^^^^^^

The core period at SS is shared out as below at both grades. Every register
is an RVT scan flop.

==================================================================  =============  =============
Core clock at SS, 0.63 V, 100 C (ps)                                937.5 MHz      1000 MHz
==================================================================  =============  =============
Period                                                              1,066.7        1,000.0
Less setup uncertainty                                              1,034.7        968.0
Divided by 1.05 for the 5% derate on the data path                  985            922
Less clock-to-output (80 to 106 with load) and setup (37 to 42)     837 to 868     774 to 805
of the scan flop
==================================================================  =============  =============

The clock costs a path its launch arrival less its capture arrival less the
reconvergence credit. Between two registers under one clock gate this is 14
to 18 ps, from leaf skew and the leaves that they do not share, whatever the
gates do (run r16). Across gates it also holds the spread of the lane's gated
groups, which the lane balance bounds (see Clock tree).

The accumulate, saturate and forward path of each lane is one cycle by
requirement, so the accumulate loop is the likeliest user of SLVT. The latency
bound allows each multiply only two stages, so their depth cannot be pipelined
away and their Vt recovery must still hold setup at SS.

Port budgets
^^^^^^^^^^^^

The budgets are the specification's input and output delays, the same in ps
at both grades (integration notes, section Port budgets). What is left inside
the block at SS, before the derate, is one period less the external delay and
the setup uncertainty.

=====================================  ========  ===============  =============================================
Ports                                  Outside   Left inside,     What must fit
                                                 937.5 / 1000
                                                 MHz
=====================================  ========  ===============  =============================================
``fill_*`` in                          425 ps    610 / 543 ps     input wire, FIFO write select, setup
``fill_ready`` out                     425 ps    610 / 543 ps     clock latency, clock-to-output, wire to the
                                                                  pin
``md_in_*``                            530 ps    505 / 438 ps     wire from the pin to stage 1 in the west
                                                                  strip, setup
``md_out_*``, ``rq_*``                 480 ps    555 / 488 ps     clock latency, clock-to-output, wire from
                                                                  the east strip to the pin
``ring_*``                             4 ns      3.97 ns          look-ahead decode into the output register,
                                                                  or clock-to-output
every port in ``shift``                2.5 ns    7.47 ns          scan path to or from the chain's end flop
clocks, resets, ``scan_*`` in          0.5 ns                     resets into their synchronizers, bounded as
``func``                                                          asynchronous inputs
=====================================  ========  ===============  =============================================

The market-data input and the two east-bound outputs are the tight ones, so
their flops sit in the edge strips, within 14 um of their pins.

Vt plan
^^^^^^^

Flops, clock gates and clock buffers are RVT. Synthesis and repair may use
LVT and SLVT on data paths. After the ECO stage, Vt recovery (``13_vt``)
swaps cells to a slower Vt on the routed database without rerouting, since
the three Vt flavours of a cell share its footprint. The clock network keeps
its thresholds. A first pass moves SLVT cells to LVT and a second LVT cells
to RVT, each highest setup slack first, and every cell with slack to spare is
tried, not only as many as the mix needs.

A swap is taken back when a slack that it can reach falls below its margin
where it was above, or falls at all where it was below. The margins are 40 ps
of setup at SS at 1.0 ns and 5 ps of hold at FF, and the design's worst and
total slacks and its slew violations are held too, so recovery never worsens
the worst path. The setup margin is 40 ps rather than 30 ps because the
released layout's stages read the fill inputs about 9 ps better than sign-off
(run r22), and it is the same on both layouts.

The mix is judged after recovery, SLVT at most 28% of standard cells and RVT
at least 35%. The cap is for the whole block, and the lanes, which are two
thirds of the cells, may take it where their paths need it. ``make
vt-report`` gives the mix and the standard-cell leakage at TT, 25 C, before
and after recovery.

Closure at 1000 MHz
^^^^^^^^^^^^^^^^^^^

The 1000 MHz grade keeps every cycle count, port budget in ps, corner,
uncertainty, ring and shift clock, outline, fence and the Vt mix, and only the
core period shrinks, by 66.7 ps. Each layout is closed at 1.0 ns
(``CORE_CLOCK_PERIOD``) and signed off at both grades, each with its own
limits and its own period in the constraints. Release 1.2's RTL closes at
1.0 ns unchanged (run r17), and the layouts that stand take the clock tree of
run r22.

``make path-classes`` sorts the setup endpoints at SS of a routed stage, on
its extraction, into the classes of the plan (``CLASS_SLACK_MAX`` ps, 0 by
default, sets which endpoints). Each fix goes at its cause, in the order
clock, Vt, sizing and placement, and RTL last.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Class
     - What closes it
   * - Accumulate loop
     - Synthesis at 1.0 ns and repair with SLVT. The ``s2`` to ``s3`` paths
       also gain the lane balance. The ``acc_q`` loop lies under one gate and
       gains nothing from the clock (run r17).
   * - Quantity-by-ratio multiply
     - Lane balance for ``row_q`` to ``s1`` and ``s1`` to ``s2``, then SLVT on
       the partial products and their sum (run r17).
   * - Gain multiply, tick rounding, clamp
     - ``acc_q`` to ``s4``, ``s4`` to ``s5`` and ``s5`` to ``s6`` are closed
       together by the trim buffer of every gate, Vt and sizing. A gate that
       hangs straight on its lane trunk also gets a trim buffer (run r17).
   * - Other macro paths
     - The row stores' write data from the configuration unit's command
       register pays the macro lead at SS. The leads are held in their window
       at FF, and repair buffers the long wires to the lanes (runs r17 and
       r22).
   * - Reset and clock-gate enables
     - The core reset reaches market-data stage 1's clock-gate enable through
       the root gate, so repair sizes that tree (run r17).
   * - Scan enable, bounded to one period
     - The flow bounds ``scan_en`` to one core period so that repair buffers
       its tree. Sign-off holds ``scan_en`` by case analysis in both modes,
       so this bound is the flow's own.
   * - Other
     - The fill FIFO's count, the configuration unit's value decode and the
       broadcast from the FIFO read pointer close by Vt and sizing.

The row-store read, the ports and the crossings need no fix. The macro lead
gives the read 60 to 85 ps at SS, the port budgets in ps are unchanged, and
the crossings' bounds shrink with the period.

The stages keep these settings for the grade:

* Synthesis reads the constraints at 1.0 ns, and repair may use SLVT after
  the tree, at global route and on the extracted wires.
* Global placement is timing-driven at 1.0 ns and keeps the fences.
* The clock tree stage meets the aims under Clock tree, with the tree
  builder's register skew bounded at 30 ps.
* The setup repair of the global route and ECO stages runs only when a path
  misses its margin (5 ps at global route), because a repair with every path
  met still resizes cells for area and gives back slack (run r22).
* Vt recovery keeps 40 ps of setup (see Vt plan).

No register stage was spent, so the spare cycle of the latency (section Lane
pipeline) is still free for a multiply, as an RTL change followed by the
bench, mutants and coverage. Bank 3's lead on the released layout after
routing is an open item (sign-off notes, section Bank 3 clock lead).
