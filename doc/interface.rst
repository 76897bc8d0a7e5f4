Limber-SKE interface
====================

Limber-SKE takes fills from the order gateway and returns requote records to the
quote engine. Each fill updates the inventory of every contract named in the
fill's hedge row, and each update produces one record. The block also carries
the feed decoder's market-data bus through two register stages, and it is
configured over a 32-bit register ring. The testbench checks the block against
what this note states at the ports and in the ring-visible registers.

The block is built with ``LANES`` lanes (planned 4, legal 3 or 4). Lane ``l``
owns the contracts with keys ``64*l`` to ``64*l + 63``.

Clocks and resets
-----------------

================  =========  ==================================================
Port              Direction  Description
================  =========  ==================================================
``core_clk``      in         Core clock, 1000 MHz (1.0 ns) in the faster grade
                             and 937.5 MHz (1.06667 ns) in the other. The fill,
                             market-data and requote ports and scan chains 0 to
                             6 are timed to its rising edge.
``core_rst_n``    in         Core reset, asynchronous, active low.
``ring_clk``      in         Ring clock, 125 MHz (8 ns), asynchronous to
                             ``core_clk``. The ring ports and scan chain 7 are
                             timed to its rising edge.
``ring_rst_n``    in         Ring reset, asynchronous, active low.
================  =========  ==================================================

``ring_clk`` must run whenever a reset is given. Either reset may fall and
rise while ``core_clk`` runs or while it is stopped (see `Core clock
stopped`_). The reset rules are given under `Resets`_.

Ports
-----

==================  ==============  =========  =====  ==========================================
Port                Width           Direction  Clock  Description
==================  ==============  =========  =====  ==========================================
``fill_valid``      1               in         core   A fill is offered
``fill_key``        8               in         core   Contract key of the fill
``fill_qty``        24              in         core   Signed fill quantity (two's complement)
``fill_ready``      1               out        core   The block takes a fill at this edge
``md_in_valid``     1               in         core   Market-data word valid
``md_in_data``      288             in         core   Market-data word
``md_out_valid``    1               out        core   Market-data word valid, two cycles after
                                                      ``md_in_valid``
``md_out_data``     288             out        core   Market-data word
``rq_valid``        ``LANES``       out        core   Bit ``l`` marks a record from lane ``l``
``rq_data``         ``32*LANES``    out        core   Lane ``l``'s record in bits ``32*l+31`` to
                                                      ``32*l``
``ring_in_valid``   1               in         ring   Ring word valid
``ring_in_data``    32              in         ring   Ring word
``ring_out_valid``  1               out        ring   Ring word valid
``ring_out_data``   32              out        ring   Ring word
``scan_en``         1               in         both   Scan shift enable, held low in functional
                                                      operation
``scan_in``         8               in         both   Scan chain inputs, chains 0 to 6 on
                                                      ``core_clk`` and chain 7 on ``ring_clk``
``scan_out``        8               out        both   Scan chain outputs
==================  ==============  =========  =====  ==========================================

Every output is driven directly by a register, including ``fill_ready``, and
``scan_out`` by the last register of its chain. All inputs are sampled at the
rising edge of their clock.

Fills
-----

A fill is accepted at a rising edge of ``core_clk`` at which ``fill_valid`` and
``fill_ready`` are both high. We call that edge E0 of the fill. Accepted fills
wait in a 16-entry FIFO. ``fill_ready`` is high in a cycle exactly when fewer
than 16 accepted fills wait for dispatch and the core is not in reset (with
the edges given under `Resets`_), so a fill offered while ``fill_ready`` is
high is always taken, and the gateway may hold ``fill_valid`` high in every
cycle. An offer that has not been taken may be withdrawn or changed.

Dispatch takes the oldest waiting fill at an edge when all of these hold:

- the fill was accepted at an earlier edge,
- no fill was dispatched at any of the three edges before,
- the configuration unit is not holding dispatch for a memory access.

A fill accepted at E0 into an empty FIFO is therefore dispatched at E1. Under a
steady offer, one fill is dispatched every four cycles. The bench figure
``fill_interval_cycles`` is the number of cycles per accepted fill over a
saturated stream, and must be at most 4.0.

Hedge rows
^^^^^^^^^^

Each lane holds one hedge row for every key from 0 to 255. Row ``K`` of lane
``l`` has four slots, and each slot holds one entry:

=====  ============  ==========================================================
Bits   Field         Format
=====  ============  ==========================================================
31     ``valid``     1 when the slot holds an entry
30:25  ``target``    Index of the target contract inside lane ``l`` (key
                     ``64*l + target``)
24:18  reserved      Stored and read back, otherwise ignored
17:0   ``ratio``     Signed hedge ratio, Q2.16
=====  ============  ==========================================================

A dispatched fill with key ``K`` runs the valid entries of row ``K`` in every
lane. Several entries may name the same target, and each of them adds. At
``LANES = 3``, a fill whose key is 192 or above is accepted, dispatched and
discarded. It produces no record and changes no inventory.

Per-entry arithmetic
^^^^^^^^^^^^^^^^^^^^

Each contract has a signed 48-bit inventory ``inv`` (Q32.16) and a signed 16-bit
gain ``gain`` (Q1.15) in its lane's inventory bank. For one entry with quantity
``q`` (24 bits) and ratio ``r`` (18 bits), all values being two's complement:

#. ``p = q * r``, exact, 42 bits (Q26.16).
#. ``inv = sat48(inv + p)``. The sum is saturated to the range of a signed
   48-bit value, and the result is written back as the contract's inventory.
#. ``n = sat24(rne(inv, 16))``. ``inv`` is rounded to an integer, ties to even,
   and saturated to a signed 24-bit value.
#. ``s = rne(n * gain, 15)``. The exact 40-bit product is rounded to an integer
   number of ticks, ties to even.
#. ``skew = clamp(s, -limit, +limit)``, where ``limit`` (0 to 127) is the value
   of the ``LIMIT`` register that travelled with the fill (see `Ordering`_).
#. ``pos = sat16(n)``.

``rne(x, f)`` divides ``x`` by ``2**f`` and rounds the quotient to the nearest
integer, and a quotient exactly halfway between two integers goes to the even
one (for example ``rne(0x18000, 16) = 2``, ``rne(0x28000, 16) = 2`` and
``rne(-0x8000, 16) = 0``). ``satN`` saturates to ``-2**(N-1)`` and
``2**(N-1) - 1``.

Records
^^^^^^^

Every valid entry produces one record on its lane's output:

=====  ===============================================
Bits   Field
=====  ===============================================
31:24  Key of the target contract, ``64*l + target``
23:16  ``skew``, signed 8 bits
15:0   ``pos``, signed 16 bits
=====  ===============================================

A lane runs its row's valid entries in slot order on consecutive cycles, with
no gap between them, and the cycles left over produce nothing. The record of the
``j``-th valid entry (``j`` from 0) of a fill dispatched at E1 is presented on
``rq_data`` with ``rq_valid[l]`` high in the cycle after edge ``E11 + j``, so the
quote engine captures it at edge ``E12 + j``. Without contention, the first
record of a fill is captured at E12 and the last at E15 at the latest, against
bounds of 13 and 16. The bench figures ``first_requote_cycles`` and
``last_requote_cycles`` are these edge counts from E0, for the worst
uncontended fill. A record is valid for exactly one cycle. While ``rq_valid[l]``
is low, lane ``l``'s bits of ``rq_data`` hold their last value.

A fill whose row has no valid entry in a lane produces no record from that lane.
Records of different fills leave each lane in dispatch order. Updates of one
contract follow the first row of the table under `Ordering`_.

Market data
-----------

A word offered with ``md_in_valid`` high at edge ``t`` is driven on
``md_out_data`` with ``md_out_valid`` high in the cycle after edge ``t + 1``.
Words are passed one for one, in order and unchanged, at any rate up to one per
cycle. While ``md_out_valid`` is low, ``md_out_data`` holds the last word that
was passed. The market-data path has no handshake, and the core reset clears
its valid bits (see `Resets`_).

Configuration ring
------------------

The ring is a daisy chain of nodes, one 32-bit word and a valid bit per
``ring_clk`` cycle. The block contains one ring node. Its address is the
parameter ``RING_NODE`` (6 bits, default 1), which integration sets so that
every node on the chain has its own address.

Frames
^^^^^^

A frame is two words, a header followed by a data word. A run of valid words is
always a whole number of frames, so after an idle slot the next valid word is a
header.

.. table:: Header word

   =====  ==========  ===============================  ========================
   Bits   Field       Command                          Response
   =====  ==========  ===============================  ========================
   31     ``resp``    0                                1
   30     ``write``   1 for a write                    copied from the command
   29:24  ``node``    address of the target node       copied from the command
   23:16  ``tag``     chosen by the ring master        copied from the command
   15:14  ``status``  ignored                          see below
   13:0   ``addr``    register or memory word address  copied from the command
   =====  ==========  ===============================  ========================

.. table:: Response status

   ====  ============  ============================================================
   Code  Name          Meaning
   ====  ============  ============================================================
   0     ``OK``        The command was carried out
   1     ``BUSY``      Four commands were outstanding, and the command was dropped
   2     ``RESET``     The core was in reset or its crossing was still clearing
                       after a reset, or the core was reset before the command
                       was answered
   3     ``ADDRESS``   The address is unmapped or the register is read-only, and
                       nothing was changed
   ====  ============  ============================================================

The data word of a command is the write data (ignored for a read). The data
word of a response is the read data for a read, the command's data word as
sent for a write, and 0 for any status other than ``OK``.

Node behaviour
^^^^^^^^^^^^^^

A word sampled from ``ring_in`` at edge ``k`` is driven on ``ring_out`` after
edge ``k + 1``, so the next node samples it at edge ``k + 2``. The node
forwards unchanged every frame that it does not consume, and forwards every
response frame, whatever its ``node`` field.

The node consumes a command frame whose ``node`` field equals ``RING_NODE`` and
emits idle words or a response in its two slots. Every consumed command gets
exactly one response frame.

The node sends a waiting response only into two consecutive free slots. A free
slot is an idle slot or one of the two slots of a consumed command. The node
sees the word arriving at its input before it sends a header, and starts a
response only when that word is idle or is the data word of a command that it
consumes. A header arriving at its input never counts as free, even one
addressed to this node, so a response never splits another frame. A response
can therefore wait for as long as the ring carries no two free slots in a row,
and the ring master must leave gaps.

A header that is followed by an idle slot is discarded, and nothing is sent in
its place. After its reset, and until the first idle slot, the node forwards
nothing and consumes nothing, because it cannot tell headers from data words.

Outstanding commands and order
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A consumed command is accepted unless it is refused as below, and an accepted
command is outstanding until its response is sent. At most four accepted
commands are outstanding. A command that arrives with four outstanding is
refused and answered with ``BUSY``. A command that arrives while the core is in
reset, or while the crossing to the core is still clearing after a reset, is
refused and answered with ``RESET``. The answer to a refused command is sent in
that command's own two slots, ahead of any response still waiting, so the
master must match responses to commands by ``tag`` and ``addr``, never by order
alone.

``BUSY`` is a legal answer whenever four commands are outstanding, and the
master must accept it at any time. With both clocks running at the specified
frequencies, and no reset or clock stop near, the response of an accepted
command is ready to send within six ring cycles of the later of its header and
the moment the response before it was ready. It then leaves in the next two
free slots. ``BUSY`` is therefore seen only where the master sends commands
faster than that, or while ``core_clk`` is stopped (see `Core clock
stopped`_).

Responses to accepted commands leave in the order in which the commands
arrived, and the core carries out accepted commands one at a time in that
order.

Core clock stopped
^^^^^^^^^^^^^^^^^^

The node runs on ``ring_clk`` alone, so the ring keeps working while
``core_clk`` is stopped, for example while the core PLL relocks or while the
clock is stopped to save power with the core out of reset. With the core out of
reset the node behaves as follows:

- It accepts commands until four are outstanding. Commands still unanswered
  when the clock stopped count among the four.
- Every later command for the node is answered ``BUSY`` in its own two slots,
  with its ``write``, ``tag`` and ``addr`` copied and a data word of 0, and is
  not carried out. Other frames are forwarded as usual, so the ring never
  waits for the core.
- Responses that the core had finished before the stop are still sent, and
  no accepted command is completed while the clock is stopped. Once
  ``core_clk`` runs again, the core carries out the waiting commands one at a
  time in arrival order, and their responses leave in that order. Responses
  that are ready wait in the node and go out in the next free slot pairs, one
  pair after another.

Either reset may fall and rise while ``core_clk`` is stopped. The ring domain
sees it within three ring edges without the core clock.

- During a core reset the node answers every outstanding command ``RESET`` in
  arrival order as free slot pairs come, and answers arriving commands
  ``RESET`` in their own slots, so no command waits for the core clock. This
  includes a command whose response the core finished before the stop and
  which still waits in the node for a free slot pair. That command is answered
  ``RESET`` with a data word of 0, although the core has carried it out.
- During a ring reset the node acts as in any ring reset. Its output is idle,
  the words that arrive are dropped, and outstanding commands, including those
  waiting in the core, are dropped without a response. After the release the
  node waits for an idle slot and then forwards frames at once.
- After either reset ends, whether it fell before the stop or during it, and
  until the core side of the crossing has caught up with it, the node answers
  its own commands ``RESET`` in their own slots, as while the crossing clears
  after any reset. With ``core_clk`` still stopped this lasts until the clock
  runs again. Other frames are forwarded as usual.

Once ``core_clk`` runs again the block catches up with every reset that the
core domain missed.

- After a missed core reset the core domain is reset as by any core reset.
  ``LIMIT`` returns to 0, the saturation flags are cleared, and fills waiting
  or in flight are lost.
- After a missed ring reset the core side of the crossing clears, and the
  configuration unit abandons the command that it was running.
- After either, no command that arrived before the reset is started after the
  restart, and none is answered again. A command that the configuration unit
  was running when the clock stopped may still complete at the first edge
  after the restart, as any command outstanding at a reset may.
- The configuration side stops from the second rising edge of ``core_clk``
  after the restart. The rest of the core domain runs on its state from before
  the reset until the core domain's reset begins, at most 48 ns after the
  restart. A fill taken in that time is lost, and records of fills from before
  the reset may still be presented then.
- Within 120 ns of the restart the block is as after a reset given with both
  clocks running, and the node serves commands again.

Several resets during one stop have the effect of one of each kind. If
``core_clk`` restarts less than 8 ns before a core reset rises, the core
domain may be reset a second time, within the same 120 ns. If ``core_clk``
stops again before the node serves commands again after the restart, the node
answers its own commands ``RESET`` until the clock runs again, unless the core
side caught up in the last core cycles before the stop. The node then serves
again within three ring cycles of the stop.

Address map
-----------

Addresses are word addresses. An access to an address not listed here, to a
lane at or above ``LANES``, or a write to a read-only register is answered with
``ADDRESS`` and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 44

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x0000 + 1024*l + 4*K + s``
     - Hedge entry
     - read, write
     - Slot ``s`` of row ``K`` in lane ``l`` (format under `Hedge rows`_)
   * - ``0x1000 + 256*l + 4*c + 0``
     - ``INV_LO``
     - read, write
     - Bits 31:0 of contract ``c``'s inventory in lane ``l``
   * - ``0x1000 + 256*l + 4*c + 1``
     - ``INV_HI``
     - read, write
     - Bits 47:32 of the inventory in bits 15:0. A read returns them
       sign-extended, and a write ignores bits 31:16.
   * - ``0x1000 + 256*l + 4*c + 2``
     - ``GAIN``
     - read, write
     - The gain in bits 15:0. A read returns it sign-extended, and a write
       ignores bits 31:16.
   * - ``0x2000``
     - ``LIMIT``
     - read, write
     - Clamp limit in bits 6:0, reset value 0. A write ignores bits 31:7, and a
       read returns them as 0.
   * - ``0x2001``
     - ``INFO``
     - read only
     - ``LANES`` in bits 3:0, ``RING_NODE`` in bits 13:8, the layout revision in
       bits 19:16, other bits 0
   * - ``0x2002``
     - ``STATUS``
     - read, write one to clear
     - Bit ``l`` is lane ``l``'s saturation flag for ``l`` below ``LANES``, and
       other bits read 0. A write clears each flag whose data bit is 1.

Hedge rows, inventories and gains are held in SRAM. They have no reset value
and keep their contents through both resets, so they must be written before the
first fill that uses them. A hedge entry write replaces one slot and leaves the
other three slots of the row as they were. ``INV_LO`` and ``INV_HI`` are written
by separate commands, and a fill that runs between them sees the half-written
value.

A lane's saturation flag is set by every update whose sum is saturated in step
2 of the per-entry arithmetic, that is where ``sat48`` changes the value, in
either direction and whether or not the update follows another of the same
contract closely. The flag stays set until a ``STATUS`` write with its bit at
1 or a core reset clears it. A ``STATUS`` write is answered ``OK`` and echoes
its data word, as any write does. See `Ordering`_ for a read or a clear while
fills stream.

The layout revision in ``INFO`` bits 19:16 is read together with the chip's
identity. The block has two layouts of one design, the released layout and a
compact one, and the chip that carries a layout knows which one it is. The
revision is held on two tie cells inside the block, so a later metal-only fix
can set any value from 0 to 15 by changing wires alone, and every such fix
raises it. Fixes draw their revisions from disjoint ranges, 9 to 15 on the
released layout and 3 to 8 on the compact one.

==========  ========  ===========================================================
Release     Revision  Layout
==========  ========  ===========================================================
1.0 to 1.3  0         layouts before ``STATUS`` (``0x2002`` is unmapped)
1.4         1         metal-only fix on release 1.3's layout that adds ``STATUS``
1.5         2         new layout with ``STATUS`` in its design
1.6, 1.7    2         release 1.5's layout, which stays the released one, and the
                      compact layout of the same design
1.8         2         both layouts laid out again with the reset mends of this
                      release in the design
1.9         2         both layouts laid out again with the fill FIFO's mend of
                      this release in the design
==========  ========  ===========================================================

Releases 1.8 and 1.9 keep revision 2, so ``INFO`` does not tell them from
releases 1.5 to 1.7 or from each other.

Ordering
--------

The table gives the outcome wherever two requests meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Updates of one contract, in one row or in rows of fills dispatched one
       after the other
     - Every update sees all updates before it. The records are those of each
       entry applied alone in dispatch order and slot order, whatever the
       number of cycles between them, consecutive cycles included.
   * - A memory access (hedge entry, ``INV_LO``, ``INV_HI``, ``GAIN``) while
       fills are in flight
     - The configuration unit holds dispatch and waits until every dispatched
       fill has written its inventory. The access then takes place between two
       consecutive dispatches, so each fill sees the memory wholly before or
       wholly after it. Which two dispatches is not specified. Records of fills
       dispatched before the access may still leave after its response.
   * - A ``LIMIT`` write while fills stream
     - Dispatch is not held. The new value travels with every fill dispatched
       after the configuration unit takes the write, and every record of one
       fill uses the same limit. A fill accepted after the response has left
       the block uses the new value, and a fill dispatched before the command
       entered the block uses the old one.
   * - A ``LIMIT`` read
     - Returns the last value written, whether or not a fill has used it yet.
   * - A ``STATUS`` read or clear while fills stream
     - Dispatch is not held. A saturating update sets its lane's flag one cycle
       after it writes the inventory, which is five cycles before the quote
       engine captures that update's record. The configuration unit reads or
       clears the flags at one core edge, at least nine edges after the command
       entered the block (the ring edge that samples its header) and before its
       response leaves. A read therefore shows every saturation whose record
       was captured up to 14 cycles after the command entered the block, and
       none whose record is captured after the response has left the block. A
       clear clears the first kind and keeps the second. In between the outcome
       is not specified, but a read and a clear taken at the same edge meet the
       same saturations, so a saturation that such a read would not show
       survives the clear.
   * - A command while four commands are outstanding
     - Answered at once with ``BUSY``, not carried out.
   * - A command while the core is in reset
     - Answered at once with ``RESET``, not carried out.
   * - Commands outstanding when the core is reset
     - Each is answered with ``RESET``, in arrival order, including a command
       accepted in the last ring cycle before the node saw the reset. A command
       answered so may or may not have been carried out.
   * - Commands outstanding when the ring is reset
     - Dropped without a response. A command dropped so may or may not have
       been carried out.
   * - Two commands to one address
     - Carried out in arrival order.

Resets
------

Each reset is synchronized inside the block by two flip-flops in each clock
domain that it acts on, and then acts synchronously. Each must be held low for
at least 4 ``ring_clk`` cycles (32 ns), with ``ring_clk`` running, whether
``core_clk`` runs or not. That length covers both synchronizers in both
domains and the clearing of the crossing FIFOs. Where ``core_clk`` may stop,
each reset must also stay high for at least 32 ns between two pulses. At
power-up both resets are given with both clocks running. The two resets may
fall and rise in any order, and the crossing between the domains clears from
the first to fall until after the last to rise.

With both clocks running we say that a domain is in reset from the second
rising edge of its clock after the reset input falls until the second rising
edge after it rises, and a synchronizer may add one more edge at either end. A
reset given while ``core_clk`` is stopped acts on the core domain as given
under `Core clock stopped`_.

Core reset (``core_rst_n``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

- ``fill_ready``, ``rq_valid`` and ``md_out_valid`` are low from the third
  rising edge of ``core_clk`` after ``core_rst_n`` falls, and ``fill_ready``
  is high again from the third edge after it rises. A record, or
  ``fill_ready`` high, may still be seen in the cycle after the second edge.
- Fills waiting in the FIFO and fills in flight are lost, and so is a fill
  taken at the edge at which ``fill_ready`` falls. A lost fill may have
  updated the inventory of some of its targets and not others, so software
  reads the inventories back after a core reset in a session. No record of a
  lost fill is presented after the reset.
- Words sampled on ``md_in`` from the second edge after the fall to the
  second edge after the rise are dropped.
- Each of these edges is one later if a synchronizer is metastable.
- ``LIMIT`` returns to 0, and every saturation flag is cleared.
- The ring node stays up. It answers each outstanding command with ``RESET`` and
  answers commands with ``RESET`` while the core is in reset.
- Hedge rows, inventories and gains keep their contents.

The first fill offered after the reset ends is taken at the first edge at which
``fill_ready`` is high.

Ring reset (``ring_rst_n``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

- ``ring_out_valid`` is low while the ring side is in reset, and words on
  ``ring_in`` are dropped.
- Outstanding commands are dropped without a response. The configuration unit
  abandons the command it is running, if any, and its response is never sent.
- After the reset, the node waits for an idle slot before it takes or forwards
  a word.
- Fills, records, market data, ``LIMIT``, the saturation flags and the
  memories are not affected.

Both resets together have the effects of both.

Scan
----

Scan uses muxed flip-flops in eight chains. With ``scan_en`` high, each register
shifts from ``scan_in[i]`` towards ``scan_out[i]`` on the rising edge of its
clock, and both resets are held high. Chains 0 to 6 hold the core domain's
registers and chain 7 the ring domain's. The order of the flops in a chain is
given by the layout and is read from the netlist view. In functional operation
``scan_en`` must be held low.
