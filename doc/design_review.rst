Limber-SKE design review
========================

Each row is a case that broke the plan when it was worked through step by
step, with the fix now in the specification. Rows R16 to R19 are
counterexamples from the ring message model. Rows R20 to R25 came from a
read of the signed-off block of run r05, rows R26 to R33 from a review of the
outline derived again at 54% and of the stopped core clock rule, and rows R34
to R41 from a review of the fenced floorplan of release 1.1, each by a
reviewer who was given only the requirements and those parts of the
specification. Rows R42 to R47 came from a review of the release 1.2 change
against the interface before its RTL was written, by a reviewer who had the
interface, the change's note, the specification's reset sections and the 1.1
RTL that it changes. Rows R48 to R53 came from a review of the closure plan
for the 1000 MHz grade before its first full run, by a reviewer who had the
plan, its table of failing endpoints with the path data behind it, and the
specification's closure and clock sections. Rows E1 to E3 came from a review
of the plan for release 1.4's metal-only ECO (the saturation status), by a
reviewer who had the requirements, that plan and release 1.3 as landed, and
rows E4 to E8 from a review of its gate list, taps, chain links and ECO
configurations before the first routed release run, by a reviewer who read
them and the layout's netlist and timing. Rows B1 to B6 came from a review
of the plan for the base-layer revision of release 1.5, which folds the
saturation status into the design and lays the block out again, by a
reviewer who had the requirements and the whole plan. Rows B7 to B11 came
from a reading review of the fold, the revision cells and the approach to the
clock tree before the first full layout, by one reviewer. Rows C1 to C9 came
from a review of the plan for the compact derivative of release 1.6, by two
reviewers who had the requirements, that plan and release 1.5 as landed.
Rows C10 to C18 came from a reading review, by one reviewer, of the compact
floorplan's derivation, pin plan, track budget and settings, made after the
first trial through global routing (run r25) and before the first detailed
routing. A serious finding gives wrong records or responses or a hang, or
stops a layout from being built, routed or fixed in metal, a moderate one misses a target or
a budget, and a minor one is a floorplan detail. Where a serious case can be put back
into the RTL, the last column also names the planted fault (a patch in
``tests/cases/``) that sign-off's faults check applies to a copy of the
project and that the named bench run must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 35 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 0's rows 10 and 11 both target contract 11, from slots 1 and 0.
       Fill B (key 11) follows fill A (key 10) four cycles later, and B's bank
       read of contract 11 meets A's write at the same edge. The inventory is
       forwarded but the gain comes from the corrupt read, so B's skew is
       wrong.
     - serious
     - ``acc_q`` and its delayed copy carry the gain, and every forward moves
       all 64 bits.
     - ``+test=hazard``, targets 1, 2 and 3 entries apart, within a row and
       across fills, ``make model``
       (planted fault ``fault_gain_forward``)
   * - R2
     - A node holding a response sees an idle slot followed by another node's
       frame. It sends its header into the idle slot and must then drop or
       corrupt the frame behind it.
     - serious
     - Responses go only into two consecutive free slots, chosen with a
       look-ahead at the port, and a run of valid words is always whole
       frames.
     - ``+test=ring``, ``make model``
       (planted fault ``fault_response_lookahead``)
   * - R3
     - The core is reset while a write waits in the command FIFO. No response
       ever comes, and the ring master waits for ever.
     - serious
     - The ring node keeps the outstanding commands through the core reset
       and answers each with ``RESET``. Commands that arrive during the core
       reset are answered ``RESET`` at once.
     - ``+test=core_reset``, reset in every core cycle of a command's way
       (planted fault ``fault_reset_answer``)
   * - R4
     - The response FIFO is empty at pointer 2. The core side clears at about
       3 ns, the ring side sees a write pointer of 0 at 13 ns but the reset
       only at 21 ns, and sends a stale entry as a response.
     - serious
     - Both sides clear by handshake. Each reset enters both domains raw, and
       a side holds its flags safe from its first sight of either reset until
       both sides are clear.
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=both_reset``, in
       every core cycle of a command's way
       (planted fault ``fault_clear_first_sight``)
   * - R5
     - ``md_in_valid`` is high for two cycles. Stage 2, gated by it, keeps the
       first word and loses the second. The gated ``LIMIT`` register never
       sees its reset and stays unknown.
     - serious
     - Stage 2 is gated by stage 1's valid, valid flops are never gated, and
       a gated group with a reset value has the reset in its enable.
     - ``+test=mdata``, ``+test=core_reset``, ``make reset-x``
       (planted faults ``fault_md_stage2_gate`` and ``fault_limit_gate_reset``)
   * - R6
     - A row whose only valid entry in every lane sits in slot 3 issues at E7,
       and its record is captured at E15 against the bound of 13.
     - serious
     - Each lane issues the valid entries first, in slot order.
     - ``+test=workload``, with rows whose entries sit in late slots
       (planted fault ``fault_slot_order``)
   * - R7
     - Every configuration command held dispatch for a drain, about four
       dispatch slots. With the gateway at full rate the fill FIFO never
       recovers, and four ``LIMIT`` writes fill it.
     - moderate
     - ``LIMIT`` is staged and travels with the next broadcast, without a
       drain. Memory commands are for loading between sessions.
     - ``+test=workload``, ``LIMIT`` writes in a saturated stream
   * - R8
     - The macros' Liberty already charges 2.65 mW a row store and 5.2 mW a
       bank, so adding the specification's 4 mW and 2 mW counts them twice.
     - moderate
     - The limits add 1.35 mW to each row store and nothing to a bank, and
       the bank's grid is sized for 7.4 mA.
     - sign-off power and IR
   * - R9
     - On this kit 2,900 scan flops took 800 hold buffers, so 5,600 need about
       1,550, over the budget of 1,500 before any macro input is counted.
     - moderate
     - The budget is 2,500. ``scan_en`` is left free in the flow's
       constraints, and the macro clock pins lead the flops by about 45 ps at
       FF.
     - first routed run, hold buffers by cause
   * - R10
     - The estimate of 27,000 cells falls far short of the 50,000-cell target,
       and the floorplan was sized on the smaller figure.
     - moderate
     - ``LANES`` is 4, the largest legal value, which gives 20,482 cells. The
       miss is recorded, no logic is added, and the outline and floorplan are
       derived from the synthesized area.
     - floorplan check
   * - R11
     - The middle of the south edge (x = 100.4 um) falls where lane 2's row
       store begins, and the core clock pin cannot go on a row store.
     - minor
     - The core clock and reset pins go in the logic gap nearest the middle.
     - floorplan check
   * - R12
     - A ring reset ends between a frame's header and its data word. The node
       takes the data word for a header and may carry out a write that was
       never sent.
     - serious
     - After its reset the node forwards and consumes nothing until the first
       idle slot, and a header followed by an idle slot is dropped.
     - ``+test=ring_reset``, reset released while frames run back to back
       (planted fault ``fault_ring_realign``)
   * - R13
     - After a ring reset the core finishes a command from before the reset,
       and its response is taken as the answer to a new command.
     - serious
     - When the core side sees a ring reset, the configuration unit abandons
       its command without a response, and the core side reports clear only
       after that.
     - ``+test=ring_reset``
       (planted fault ``fault_abandon_command``)
   * - R14
     - ``BUSY`` answers overtake waiting responses, and a core reset left the
       ring node only a count, so the master cannot tell which command a
       response answers.
     - serious
     - A four-entry queue of outstanding command headers in the ring domain
       survives the core reset, and every response, errors included, carries
       its command's ``tag`` and ``addr``.
     - ``+test=ring``, ``+test=core_reset``
       (planted fault ``fault_response_tags``)
   * - R15
     - With one limit register in each lane, a ``LIMIT`` write changes the
       clamp of fills dispatched before it, and one fill's records can be
       split between two limits.
     - moderate
     - The limit is part of the broadcast register and travels with each
       entry to the clamp. A new value applies from the next dispatched fill.
     - ``+test=workload``, ``+test=order``, ``LIMIT`` writes with fills in
       flight
       (planted fault ``fault_live_limit``)
   * - R16
     - The node's view of a core reset ends at ring edge ``r1``, but the ring
       side's clear is registered, so the command FIFO reads full one cycle
       more. A command header arriving at ``r1`` is answered ``BUSY`` with
       nothing outstanding.
     - serious
     - Refuse with ``RESET`` while the core is in reset or the ring side of
       the crossing is still clearing.
     - ``make model``, ``+test=model_cases``, commands at each edge after the reset's release
   * - R17
     - Command T is queued at ring edge ``r2``, the edge at which the node
       first sees a core reset. At ``r3`` T's response header leaves with
       ``OK`` and pops the response FIFO, whose flags are safe only from
       ``r4``, so the data word is stale.
     - serious
     - Queued commands are answered ``RESET`` from the first cycle the reset
       is seen, and the response FIFO is not read while the reset or its
       clearing holds.
     - ``make model``, ``+test=model_cases``, reset swept over a read's life
   * - R18
     - With one reject register and refusals decided in the data slot, frames
       A, B and C for this node and a foreign frame F arrive back to back,
       and the reset is seen in B's data slot. Two refusals wait for one
       register.
     - serious
     - A refusal is answered in its command's own two slots, ahead of any
       waiting response, and the reject register is removed.
     - ``make model``, ``+test=model_cases``, A, B, C and F with the reset
       swept over eight ring cycles
   * - R19
     - A header for this node at the port counts as free. The core reset is
       seen just after tag 4 is accepted, and with tag 3's header at the port
       the node starts tag 4's ``RESET`` answer. Its data word fills tag 3's
       header slot, and tag 3's refusal is lost.
     - serious
     - A header at the port never counts as free.
     - ``make model``, ``+test=model_cases``, a refusal while responses wait

   * - R20
     - The frozen outline has 356 rows, so the frozen RTL's 3,457 um2 of cells
       and 6,554 um2 of macros start at 53.0%, not 54%. Three rows were added
       only so that a bank flush with the north edge has its pins on M4
       tracks.
     - moderate
     - 353 rows (die 199.26 x 99.63 um), and each bank lowered by 6 nm onto
       the tracks. The floorplan check holds the core to 54% within one row.
     - floorplan check and its 356-row bad case, sign-off ``die_area_um2``,
       run r06
   * - R21
     - The planned size of about 50,000 placed cells was an estimate made
       before synthesis. Four lanes at full size place about 26,000, so a
       size check against 50,000 can never pass and shows nothing.
     - moderate
     - The planned size is corrected to about 26,000 placed standard cells,
       held within 10%, which shows a lost or duplicated lane. No logic is
       added or cut.
     - ``make size-check`` and its bad case (a fifth of the cells removed)
   * - R22
     - ``BUSY``, the full command FIFO and the wait on a full response FIFO
       are reached only while the core answers slowly, and no test stopped
       the core clock. The ``rsp_full`` mutant survived.
     - moderate
     - The interface states what the ring does while ``core_clk`` is stopped,
       and the bench stops the clock mid-traffic.
     - ``+test=clock_stop`` (30 of 30 mutants caught)
   * - R23
     - 1,197 of the 2,032 hold buffers of run r05, about 5% of the placed
       cells, pad scan hops between flops under different clock gates, where
       the common-path credit is lost.
     - moderate
     - Each chain is ordered by clock gate and leaf net after the tree is
       built, before hold repair.
     - run r07 (78 scan hold buffers), scan-flush check, floorplan check
   * - R24
     - Where a clock gate drives its registers directly, the last buffer of
       the clock lead chain is a BUFx4 for up to 32 registers, and the clock
       slew reaches 59.9 ps at TT against the limit of 60 ps.
     - moderate
     - That buffer takes at least the gate's drive (35.3 ps).
     - sign-off clocks check, run r07
   * - R25
     - The hand-off timing models rest on the layout tool's extraction, which
       differs from sign-off's by up to 15.7 ps on the ring input group, so a
       top timed with them reads a different slack from the block's.
     - moderate
     - The views are written on the same extraction as sign-off's.
     - ``make view-readback`` (5 ps per port and port group) and its bad
       copies

   * - R26
     - The west strip keeps 15.012 - 1.08 = 13.93 um of row beside row store
       0's halo, and a lane keeps 13.96 um between the halos where its two
       macros overlap, under the 14 um below which tap insertion can leave a
       row piece without taps.
     - minor
     - None needed: every such piece has a tap cell at each end, and the
       specification now says so.
     - sign-off drc (taps between row cells), run r07
   * - R27
     - The corrected size of 26,000 within 10% reads against the 22,497 cells
       after detailed placement, which lie below the band, and it gives no
       figure for three lanes.
     - moderate
     - The size counts the final layout's standard cells, after the tree and
       every repair, without taps. Three lanes would be about 21,000.
     - ``make size-check`` (24,699 in run r07)
   * - R28
     - A ring reset falls while ``core_clk`` is stopped. Held until the clock
       runs, it cuts the nodes downstream off from the master for the whole
       stop. Released with the clock stopped, the core side never clears,
       and later commands are answered ``OK`` with stale data, or ``BUSY``
       with nothing outstanding, until a reset with both clocks running.
     - serious
     - Closed in release 1.2. The ring domain catches a reset that the core
       domain missed and asks the core side to clear once the clock runs,
       and the node answers its own commands ``RESET`` until then
       (specification, Missed resets). The rule against releasing a reset
       during a stop is gone from the interface.
     - reset-stop bench (``+test=ring_stop``, ``+test=both_stop``,
       ``+test=sweep``) on the RTL and the final netlist, ring model with
       clock stops (planted fault ``fault_release_1_1``)
   * - R29
     - A core reset is pulsed and released while ``core_clk`` is stopped.
       The core domain is never reset, and a ``LIMIT`` read is answered
       ``OK`` with an old ``INFO`` word.
     - moderate
     - Closed in release 1.2, as R28. The core-reset request resets the core
       domain after the restart.
     - reset-stop bench (``+test=core_stop``, ``+test=both_stop``,
       ``+test=sweep``), ring model with clock stops (planted fault
       ``fault_release_1_1``)
   * - R30
     - A command's ``OK`` response waits in the node for free slots when the
       core reset falls during a stop. The rule that finished responses are
       still sent and the rule that outstanding commands are answered
       ``RESET`` give different answers.
     - moderate
     - The command is answered ``RESET`` with data 0, although the core has
       carried it out, as the RTL does.
     - ``+test=clock_stop`` (16 such answers)
   * - R31
     - That ``BUSY`` is not seen while both clocks run rested on the node
       answering "within about six slots", which no bound supports, and the
       count of three outstanding was one short at the moment of acceptance.
     - moderate
     - The interface states only what the bench observed and makes ``BUSY``
       a legal answer at any time.
     - ``+test=ring``, ``+test=random``, ``+test=clock_stop``
   * - R32
     - The reason given for the bank's flip (pins facing the accumulator) is
       wrong: the pins lie on the bank's west edge in either vertical
       orientation.
     - minor
     - The specification gives the flip as kept from the first floorplan,
       with no effect on pin access.
     - floorplan check (pins on M4 tracks, facing west)
   * - R33
     - "No other command is answered while the clock is stopped" contradicts
       the ``BUSY`` and ``RESET`` answers given then, and the example of a
       master loading configuration before the core PLL locks cannot happen
       with the core held in reset.
     - minor
     - The interface says that no accepted command is completed, and the
       example is a PLL relock or a clock stop to save power.
     - ``+test=clock_stop``
   * - R34
     - The market-data stage 2 region (1.512 um wide) holds one register a
       row, 290 of its 353 rows. If a buffer at an east pin joined the
       nearest region, 421 pin buffers and the scan hold buffers there would
       need at least 115 um of row against 95 um free.
     - moderate
     - No change to the flow. The region keeps its registers and clock gate
       alone, and every other cell that stands in it joins the fence beside
       it before legalization. Outputs get no port buffers. The
       specification now says so.
     - run r10: 290 cells in the region (80% of its rows), legal placement
       at every stage
   * - R35
     - The specification gave one rule for repair buffers (by what they
       drive) and another (the fence they stand in), and said that the flow
       and the check apply the same one.
     - minor
     - The specification now says that the flow applies the rule to the
       synthesized netlist and places later cells by position, while the
       check and the picture count every cell by the rule.
     - floorplan check, lanes and ring rules
   * - R36
     - A cell with one load in each lane (an inverter on a shared
       configuration wire) tied between the lanes and went to lane 0, at the
       far end from the configuration unit, 239 um in x from its driver to
       lane 3's bank instead of 8 um. The layout held 219 such cells in lane
       0's column.
     - moderate
     - A cell now counts the register pins that its fan-out reaches, so a
       buffer changes no count, and a tie goes to the unit of its drivers.
       The 219 cells moved to the dispatch and configuration fences.
     - run r10 floorplan (lanes 4,080 to 4,173 cells), floorplan check
   * - R37
     - The core reset enters at the south middle and must reach its
       synchronizers in the north-east fence, 135 to 197 um away, within
       534.67 ps (one period less the 500 ps input delay and the
       uncertainty). At 3 ps/um a synchronizer above y = 72 um misses.
     - moderate
     - ``core_rst_n`` moves to the south edge below the east strip
       (x = 190.7 um), about 50 um from its synchronizers.
     - run r10: +125.4 ps on the reset bound at SS (r09, from the middle:
       +81.3 ps)
   * - R38
     - At ``LANES = 3`` the outline at 54% is 309 rows (83.4 um) tall, less
       than a row store (84.0 um), and the fence figures hold for four lanes.
     - minor
     - None. The lane count is frozen at 4 since RTL freeze, and an outline
       at 3 lanes would have to be derived again. The flow finds columns,
       fences and pins from the macros and the lane count by query.
     - not built
   * - R39
     - Half of the ``rq_*`` pins (lanes 2 and 3) stood north of the east
       fence that holds their registers, with their wires crossing the ring
       fence.
     - minor
     - The requote pins now stand beside the east fence (y = 2.4 to
       48.3 um, 2.9 pins per um on M4).
     - floorplan check pins rule, sign-off port budgets
   * - R40
     - The 68 ring pins at one M5 track in four span 13.1 um, and two or
       three M5 strap pairs lie under that span.
     - minor
     - None. The straps end at the core edge, inside the pins, and the
       router reaches every pin.
     - run r10: routing, DRC and LVS pass, no router marker
   * - R41
     - Figures of the old outline stayed in the specification: 1,569 M6
       tracks (1,556 at 99.63 um), pin spans of 96.1 and 76.9 um, a ring
       fence "at half density" that is 52% of its rows, and a ring rule for
       the north half that left out the fence's lowest rows.
     - minor
     - Recomputed for the 353-row outline. The ring rule judges the east
       strip.
     - specification, floorplan check

   * - R42
     - With both clocks running, ``wait_unseen_q`` of the first draft was
       high for the whole reset and fell four core edges after the release.
       When a ring edge came first, the clearing flag stayed up one ring
       cycle longer than in 1.1 and a command was answered ``RESET``
       instead of ``OK``.
     - serious
     - ``wait_unseen_q`` needs the core side out of reset and the flag seen
       low, so it is never high with both clocks running.
     - locked bench, all runs unchanged; reset-stop bench
   * - R43
     - A reset released 16 to 32 ns before ``core_clk`` restarts: the
       request is raised only when the ring domain's view ends, and the core
       side ran up to 35 ns on a crossing out of step, carrying out an old
       command again.
     - serious
     - The core side of the crossing and the configuration unit also hold
       while they see the ring side's clearing flag, which is up from the
       start of the reset, so they stop at the second core edge after the
       restart.
     - reset-stop bench ``+test=sweep`` (restart across the release)
   * - R44
     - A restart less than 8 ns before the release gives the core domain a
       reset of one or two cycles, which the ring domain may not see. The
       request then resets the core domain a second time after the release.
     - serious
     - No change in the logic. Holding the acknowledgement longer would let
       a stop freeze it high outside a reset and hide a later reset. The
       interface now states the second reset and bounds it by the same
       120 ns.
     - interface, Core clock stopped; reset-stop bench ``+test=sweep``
   * - R45
     - The clearing flag fell for one ring cycle at the edge where a request
       was raised, and a command in that slot was accepted, or answered
       ``BUSY`` with nothing outstanding.
     - serious
     - The flag is loaded from the next value of each request and its
       present value, so it rises with the request and falls one edge after
       it.
     - reset-stop bench, ring model with clock stops
   * - R46
     - Fills taken and records presented in the first core cycles after a
       restart belong to the state from before a missed reset, and a
       command that the configuration unit was running may complete after it
       was answered ``RESET``. The interface said nothing of either.
     - moderate
     - The interface now bounds that time (48 ns) and says that a command
       running at the stop may complete at the first edge after the
       restart.
     - reset-stop bench (no record of a lost fill after the bound)
   * - R47
     - The draft counted 22 new flops where it described 19, placed the new
       OR on the root of the core reset net, and gave an 80 ns bound with no
       margin.
     - minor
     - 19 flops. The OR stays at the root, since the ECO then changes one
       net and the reset paths keep their 1.1 slack. The bound is 120 ns
       against about 90 ns worked through, with every synchronizer at its
       third edge.
     - specification, Missed resets; ECO timing in run r14

   * - R48
     - The plan counted about 50 ps of clock to win back on the worst lane
       paths. Worked from the path data, the clock costs them 29 to 36 ps
       (late launch less early capture less the credit), and two registers
       under one gate still pay 14 to 18 ps of it, so balancing the gates
       could give back only a few ps on the worst paths of each class.
     - serious
     - The plan now splits the clock's cost into its same-gate and
       cross-gate parts, expects 10 to 20 ps from the balance on the worst
       cross-gate boundaries and the rest from Vt and sizing, and
       ``make path-classes`` prints the cost of every lane boundary.
     - lane boundary table of runs r16 and r17
   * - R49
     - Trimming the late ``s4`` group of lanes 1 and 2 back to the mean takes
       from ``acc_q`` to ``s4`` what it gives ``s4`` to ``s5``, and both
       boundaries sat at -36 ps, so the gain multiply could not close by the
       trim alone.
     - serious
     - The three boundaries ``acc_q`` to ``s4``, ``s4`` to ``s5`` and ``s5``
       to ``s6`` are budgeted together and closed by Vt and sizing after the
       balance, each at or above zero.
     - lane boundary table of run r17 (lanes 1 and 2: +32.9 and +90.7,
       +28.9 and +30.3, +28.0 and +30.1 ps)
   * - R50
     - The other-macro failures are all row-store write data, whose leads at
       FF were 51, 38 and 38 ps. A lead aimed at 45 ps within 5 would cut
       lane 0's miss only to about -25 ps and raise the leads of lanes 2 and
       3, losing them up to 13 ps at SS.
     - serious
     - Each macro's clock buffer is sized for a lead of 40 to 50 ps at FF,
       and repair buffers the command register's wires to the lanes. The
       macros' hold at FF is judged by sign-off.
     - run r17: no other-macro path fails at 1.0 ns, leads 35.9 to 45.6 ps
       at FF (three banks under the floor of 40), sign-off hold passes
   * - R51
     - The reset class fix removed only release 1.2's root gate, 30 ps of a
       44.5 ps miss. The rest is the gate's early capture clock, 75 ps of
       clock-gate setup and three small buffers of slow slew.
     - serious
     - The folded RTL is synthesized whole and repair sizes the
       reset-to-enable tree, with a reset copy for the gate's enable named
       as the next step had it still missed.
     - run r17: no reset or enable path fails at 1.0 ns
   * - R52
     - The flow bounds ``scan_en`` to one core period so that repair buffers
       its tree, and at 1.0 ns release 1.2's tree missed that bound by
       33.7 ps. The plan's table, timed under the functional constraints,
       could not show it.
     - serious
     - ``make path-classes`` now times under the flow's constraints, with the
       scan enable as a class of its own, and repair works to the bound.
     - run r17: no scan-enable path fails at 1.0 ns
   * - R53
     - Smaller points: the budget's clock-to-output and setup figures
       disagreed between two tables, the port table still gave 937.5 MHz
       figures, the port-register rule was stated three ways, trimming the
       bank leads costs the bank reads, and one trim cannot meet a target at
       both corners.
     - minor
     - The budget table gives both grades with the scan flop's measured
       figures, the trims minimize the sum of the SS and FF errors, and the
       port-register rule and the bank reads are judged by sign-off.
     - sign-off of run r17 at both grades
   * - E1
     - The flag's spare flop took the saturation test from a leaf of the
       select's buffer tree through two RVT x1 spare gates into an RVT spare
       flop on an ungated leaf. The accumulate loop had +27.1 ps at 1.0 ns
       with SLVT on its worst paths, and the ungated capture loses 10 to
       20 ps, so the estimate was -10 to -50 ps, with no resize allowed.
     - serious
     - A spare flop registers the raw test with no gate in front of D, and a
       second one builds the flag an edge later. The netlist has separate
       saturate-up and saturate-down selects and no single net for the test,
       so each lane has two raw flops. Every new endpoint was timed on the
       extracted ECO before the list was fixed.
     - runs r19 and r20: every new endpoint meets setup at SS and hold at FF
       at both grades
   * - E2
     - Changing the locked bench and model in place fails ``lock``, runs the
       changed bench on 1.3's RTL and compares the ECO netlist with 1.3's
       RTL.
     - serious
     - ``rtl/``, ``tb/``, ``model/`` and the 1.3 configurations stay as they
       are; the ECO patches copies and has a configuration for each grade.
     - ``lock`` and ``rtl`` in both ECO configurations (runs r19, r20)
       (planted fault ``fault_status_clear_wins``)
   * - E3
     - The scan trace and the floorplan check fail any spare flop on a
       chain, the new links run straight at +4.2 ps of hold at FF, and a
       rewiring could bypass a link's hold buffers.
     - serious
     - One list of used spares drives the spare check, the scan trace and the
       floorplan check. Each link is chosen so that its next flop is clocked
       no later than the spare, ahead of any hold buffer (none of the twelve
       links had one).
     - the three checks on the ECO's layout, each failing a bad list, and
       shift hold at FF in sign-off (run r19)
   * - E4
     - Lane 0's saturate-down flop is the block's worst setup endpoint at
       1.0 ns: -1.5 ps in the flow's timer and +6.2 ps in sign-off, from a tap
       on the select's first inverter 32 um away. An earlier leaf of the same
       select exists but carries the inverted test, and the up tap costs the
       loop's worst path 4 ps.
     - serious
     - Kept. The earlier leaf would need the patched RTL to hold the
       inverted test in every lane and an inverter in each flag's logic; the
       tap as built meets sign-off at both grades, with the loop above
       +23 ps in the flow's timer.
     - runs r19 and r20, setup at SS at 1000 MHz
   * - E5
     - The router rips up and routes again about 120 nets that the gate list
       does not name, a ``core_clk`` leaf among them, while ``frozen`` and
       the goals pass.
     - serious
     - Not fixed. The stage removes the wires of the touched nets only, and
       the router moves neighbours to legalize the new wires. Holding them
       needs every untouched net turned into special wiring around the route;
       the count is recorded (``nets_rerouted``) and listed as open.
     - run r19 (figure ``nets_rerouted``); open in the README
   * - E6
     - Four scan-enable leaves carry 49 or 50 loads after the spares' SE pins
       joined them, over the fanout limit of 48 that the flow's constraints
       set; sign-off holds ``scan_en`` constant and cannot see it.
     - moderate
     - The five SE pins moved to leaves with 18 to 30 loads.
     - the ECO stage's report (no fanout violation), run r19
   * - E7
     - Three spare inputs on the buffered address bit 0, one 31 um away, slow
       the row stores' write data paths by 12 ps.
     - moderate
     - The far use takes a spare inverter's copy of the bit.
     - run r19, row-store write data at 1.0 ns
   * - E8
     - Smaller points: three old inverters drive nothing, INFO bits 19:18 have
       no tie, lane 3's cluster 7 serves the configuration unit, two spare
       flops join chains of another unit, and a misspelt net in the gate list
       would make a new, undriven net.
     - minor
     - The stage stops on a touched net with loads and no driver; the rest is
       stated in the specification.
     - run r19
   * - B1
     - The plan locked release 1.4's bench while raising the layout revision
       to 2. A bench that expects revision 1 fails ``bench`` or ``lock`` at
       every landing of the fold.
     - serious
     - The bench takes every ``INFO`` value from the model package
       (``INFO_VALUE``), so the locked bench holds no revision, and the
       model, which is not locked, carries 2. Earlier releases are rebuilt
       with ``make final`` and checked by their DEF checksums, not signed off
       against the later lock.
     - ``lock`` and ``bench`` on the first landing of the fold (run r21:
       lock 3 of 3, bench 16 of 16)
   * - B2
     - A trial that raises the revision from 2 to 3 moves only bit 16, from
       low to high. A bit whose constant synthesis absorbed into the response
       logic passes that trial and a check of the cells, and fails at the
       next metal change.
     - moderate
     - The trial raises the revision to 13 (``1101``), which moves every bit
       and one of them from high to low, and the final layout is checked for
       each bit's own load pin on its tie net.
     - the revision trial, 2 to 13, and the revision check (runs r21 and
       r23)
   * - B3
     - A tie-high and a tie-low cell for each bit leave four of the eight
       cells driving nothing.
     - minor
     - One tie-high and one tie-low shared by the four bits, each bit a load
       pin on one of their nets.
     - the revision check (one tie of each kind, four load pins)
   * - B4
     - The plan's setup floor of +30.8 ps named no timer, and release 1.3
       itself misses it in the flow's timer (+27.1 ps for the accumulate
       class).
     - minor
     - The floor is sign-off's setup slack at SS at 1000 MHz.
     - sign-off of ``skew_engine_1000`` (run r24)
   * - B5
     - The raw-test registers stay ungated without a written reason, while
       the block gates its clocks throughout. They were ungated in release
       1.4 only because a spare flop cannot be gated.
     - minor
     - They load with ``acc_q`` on the stage 3 gated clock, and the flag
       reads them only under ``s3_valid``. The equivalence checker did not
       decide the change, which rests on the argument in the specification,
       section Saturation status, and on the bench.
     - the bench, mutants, coverage and faults on the gated RTL (run r21)
   * - B6
     - The specification's ECO section gives two flops a lane, while release
       1.4 built three.
     - minor
     - The section gives three registers and why, and the fold keeps them.
     - the specification, section Saturation status ECO (no test)
   * - B7
     - A gated group that comes out late cannot be brought back by its trim.
       In the clock-tree trial lane 3's ``u_gate_s2`` group was 12.2 ps late
       and lane 2's groups spread over 10.7 ps.
     - serious
     - The lateness came from the feed and the copied levels, which no trim
       touches. Each lane's feed now stands on the way from the root to its
       trunk, and the trunk takes the size that leaves no gate later than
       built. Balance measures every register of a group; a group that no
       trim brings to the core's mean sets its lane's target, and early
       groups get up to three delay buffers sized with the trim.
     - the clock tree stage's report of every group, run r22 (lanes 4.2 to
       5.7 ps apart at the stage, at most 9.8 ps after routing)
   * - B8
     - The median pass can only move a lane later, which spends register
       skew.
     - serious
     - The median pass is gone. A lane's target is the core's mean, or 3 ps
       before its latest group where a group cannot come forward, so no lane
       moves later as a whole. Registers outside the gated groups, which had
       come up to 44 ps early, get delay buffers on their leaves.
     - sign-off's register skew, run r22 (36.5 ps against 51.2 ps in release
       1.2 and 59.7 ps in release 1.3)
   * - B9
     - Banks moved onto a lane feed net leave the window of 40 to 50 ps, and
       the leads are measured against a mean taken before the macro buffers
       load the feeds.
     - moderate
     - Each macro gets a buffer at its pins and one at the driver of the net
       that it hangs on, and every net above its leaf and every size of both
       is tried for the lead nearest 46 ps at FF, after the lane balance has
       loaded the feeds. BUFx4f and BUFx5 fill the widest step of the sizes.
     - the clock tree stage's report, run r22 (leads 44.3 to 45.8 ps at the
       stage); after routing row store 0 reads 50.7 ps, which stays open
   * - B10
     - The revision ties were fixed in the middle of the ring fence, 17 to
       19 um from their load pins, so a metal change would route the tie
       nets over that distance.
     - minor
     - After global placement, detailed placement moves both ties to the
       mean position of their four load pins, legalizes them in the ring
       fence and fixes them (first layout: (190.2, 89.9) um, beside their
       loads).
     - the revision check, and the revision trial's two nets routed again
       (run r23)
   * - B11
     - The raw tests were gated after the equivalence proof against release
       1.4, and the documents still described release 1.4.
     - minor
     - The specification records the gating, its argument and its checks,
       and the documents describe release 1.5.
     - the record of run r21 in the specification, section Saturation
       status
   * - C1
     - The plan lays the compact derivative out at 64% starting
       utilization, which is not the requirements' 54%, and the floorplan
       check held every layout to 54% and 353 rows, so it would fail the
       compact layout's 325 rows.
     - serious
     - The compact layout is a derivative whose outline is our own figure,
       beside the requirements. The released layout keeps the requirements'
       outline and stays release 1.5's signed-off database, kept byte for
       byte so that a metal-only fix applies to it, and every other target
       binds both layouts. The floorplan check takes the utilization and row
       count as settings of each layout.
     - the floorplan check on both layouts, with its bad case of the other
       layout's row count
   * - C2
     - The plan called the compact die 15% smaller, but 325 rows give
       16,954 um2, 80 um2 above 85% of the released 19,852 um2.
     - moderate
     - The die follows from 64% rounded up to whole rows, and no slot size
       was given to derive it from, so the specification states 14.6% less
       area.
     - the locked limits' die-area goal (16,850 to 17,060 um2) among
       sign-off's goals
   * - C3
     - IR drop was to be judged against 3% of the supply alone, while the
       integration notes already give the chip 14.7 of the 21 mV on VDD. A
       compact block at 8 mV would pass 3% and break the chip's share.
     - moderate
     - The compact block keeps release 1.5's share (6.3 mV on VDD and 6.1 mV
       on VSS at 1000 MHz), or the integration notes state a new split.
     - sign-off's IR drop of both compact configurations, and the
       integration notes
   * - C4
     - The plan listed the Vt mix as an aim that might stay open, though the
       requirements set it.
     - moderate
     - The Vt mix is a target of the compact layout, which is not signed off
       without it.
     - the Vt report in ``make signoff`` on the compact final database
       (run r26: SLVT 2.5%, RVT 85.4%)
   * - C5
     - A flow change made for the derivative can move the released layout,
       which is then no longer release 1.5's signed-off database. ``make
       release-rebuild`` builds release 1.5 from its own commit, so nothing
       on the main line would see the move.
     - moderate
     - ``make signoff`` checks the released layout's final DEF against
       release 1.5's checksum. A flow change that would move it becomes a
       setting that only the compact layout takes, with its reason in the
       specification.
     - the release checksum check, seen to fail on a copy with one moved
       component
   * - C6
     - The columns of 37.422 um let the row store (y 2.16 to 86.16 um) and
       the bank (from y 61.88 um) overlap for 24.3 um, which leaves row
       pieces of 10.18 um between the halos, under the 14 um of R26, and the
       hold buffers' soft blockages take most of that row.
     - moderate
     - A tap at both ends of every row piece, tap coverage in the floorplan
       check, and the hold buffers' fit read at the first run through the
       clock tree and repair.
     - the floorplan check's tap rule, and run r26's count of hold buffers
       (none in front of a macro pin)
   * - C7
     - Both layouts read revision 2, while the interface said that the
       revision tells layouts apart, and independent metal fixes of the two
       would reuse values.
     - minor
     - The compact layout keeps revision 2 because its RTL is release 1.5's.
       The interface says that the revision is read with the chip's
       identity, and later metal fixes draw from disjoint ranges, 9 to 15
       for the released layout and 3 to 8 for the compact one.
     - the interface, and the revision check's ranges (it fails the other
       layout's range and overlapping ranges)
   * - C8
     - The macro lead window of 40 to 50 ps named no stage. Release 1.5 met
       it at the clock tree stage and read 50.7 ps at row store 0 after
       routing.
     - minor
     - The window is judged at the clock tree stage. Leads after routing are
       recorded, and one outside the window stands only where hold and the
       write data's setup at that macro pass at both grades.
     - the clock tree stage's report and sign-off (run r26: leads 40.6 to
       48.4 ps after routing, every one inside the window)
   * - C9
     - At the released width of 1.512 um over the 87.75 um core, market-data
       stage 2 would hold 106 um2 of cells in 132.7 um2 of row (80%), and a
       wider slice leaves the ring fence little more than its 68 ring pins
       need.
     - minor
     - The specification derives the stage 2 width. The ring pins take M5
       and M7 where the ring fence is narrower than they need, and the
       floorplan check confirms every ring pin over the ring fence.
     - the floorplan check's ring rule, and the specification's stage 2
       width (1.62 um, 75% used with scan flops)
   * - C10
     - With bins of 8 rows a spare spot (3 by 3 bins, 6.48 um) fits neither
       the channel's 6.45 um of free row nor the rows above the row store, so
       no compact spare cluster stood in the upper third of a lane, where the
       accumulators and saturation flags are. In lane 0 the spares stood at
       y 5.1 to 57.0 um, the accumulator at 50.2 to 78.8 um and the flags at
       57.2 to 86.4 um, with the nearest spare about 30 um from a flag.
     - serious
     - Bins of 4 rows on the compact layout (``SPARE_BIN_ROWS``).
     - run r26's spare placement (lane 0's spare flops from y 5.7 to
       87.8 um), and the spare check
   * - C11
     - The first global route ended with 2 tracks of overflow on 2 gcell
       edges, in the top row of gcells above the banks, and detailed routing
       starts only without overflow.
     - serious
     - The market-data pins stand below the banks
       (``MD_PINS_BELOW_BANKS``), which leaves the banks' band of M6 to the
       configuration buses. More rounds of the router and routability-driven
       placement were tried and changed nothing.
     - run r26's first global route, without overflow, and its congestion
       map
   * - C12
     - A trial floorplan script read a setting that no configuration
       defined, which would stop the floorplan of both layouts.
     - serious
     - ``MD_PINS_BELOW_BANKS`` is defined for both layouts in the settings
       and is part of the floorplan stage's stamp.
     - ``make signoff`` building both layouts from a clean checkout (run
       r27)
   * - C13
     - Nothing showed that the released layout's final DEF still matched
       release 1.5 after the flow changes of this release.
     - moderate
     - The released layout was rebuilt at eight threads after every flow
       change of the release, the last at commit 2339c5a, and ``make
       signoff`` checks it against the checksum.
     - the release checksum check, seen to fail on a copy with one moved
       component and on release 1.3's checksum, and runs r26 and r27
   * - C14
     - Nothing held the compact block to its IR share (6.3 mV on VDD and
       6.1 mV on VSS at 1000 MHz), with one M9 pair fewer and no VDD strap
       on M9 over lane 1's bank. The grid also gave three warnings of a
       missing VSS via from M4 to M5 at y 61.30 um (x 55.03, 92.46 and
       129.88 um), at the banks' lower edge.
     - moderate
     - Sign-off's IR drop is read for each rail against the share: 5.85 mV
       on VDD at bank 3 and 5.43 mV on VSS. The specification and the
       integration notes state it.
     - sign-off's ``ir`` of ``skew_engine_compact_1000`` (runs r26 and
       r27)
   * - C15
     - In the trial the clock and hold figures drifted toward the edges of
       their windows: row store 2 led by 51.1 ps in the stage's clock
       report, the register skew was 44.0 ps, and hold at FF was 3.2 ps
       after global routing.
     - moderate
     - The closed layout's tree (run r26): leads of 44.7 to 45.7 ps at the
       stage and 40.6 to 48.4 ps after routing, a skew of 24.0 ps at the
       stage, and +7.5 ps of hold at FF in sign-off. The global route's
       repair changes only the cells of failing paths.
     - the clock tree stage's report, ``make clock-report`` after routing,
       and sign-off (run r26)
   * - C16
     - The specification promised an M7 fallback for the ring pins that the
       floorplan did not have.
     - minor
     - Where a ring fence is narrower than 13.056 um, the floorplan puts
       every second ring pin on M7. Neither layout needs it, since the
       compact ring fence is 13.50 um wide.
     - the floorplan check's ring rule (M5 or M7, over the ring fence) on
       both layouts. No layout exercises the fallback itself.
   * - C17
     - The specification gave 4.3 um of free row in the channel, which is
       6.45 um, because the soft blockages already include the halos.
     - minor
     - Corrected.
     - none (specification)
   * - C18
     - The settings table left out some settings, run r25 had no record,
       and the checksum check passed at any thread count, though only eight
       threads give the released DEF.
     - minor
     - The table lists every setting in which the layouts differ, run r25
       has its record, and the check refuses any other thread count.
     - the specification, and ``make released-checksum``
   * - C19
     - The M7 fallback of C16 was exercised by neither layout nor any test,
       so it was a flow branch that nothing checked.
     - minor
     - Removed. The ring pins are on M5 only, one every fourth track over
       the ring fence, and a fence narrower than the 13.056 um that they
       need stops the floorplan with an error. Both layouts' final DEFs are
       unchanged.
     - the floorplan check's ring rule (M5 only, over the ring fence) on
       both layouts, and both final DEFs against their checksums

Not covered
-----------

One branch of the configuration unit (the wait while the response FIFO is
full) is not reached, and we believe it cannot be. A new command needs fewer
than four outstanding, so the ring side has popped a response at least one
ring cycle before it writes the command. The response read pointer and the
command write pointer cross through two synchronizers (``u_rsp_rptr_sync``
and ``u_cmd_wptr_sync``), each of two flops on ``core_clk``, which may see
their inputs at most one core edge apart. One ring cycle is more than that
spread, so the core side sees the freed entry first, and it needs two more
cycles before it pushes. It therefore never finds more than three entries
when it pushes, whatever the clock ratio or a stop of ``core_clk``. This
argument is not a proof, and no tool has checked it.

The gating of the raw saturation registers is not proved equal to release
1.4's registers, which loaded at every edge. The equivalence checker did not
decide, and the change rests on an argument and on the bench (Limber-SKE
specification, section Saturation status).

One mutant of the sign-off's draw survives. It removes the reset from a
lane's broadcast valid. The broadcast can load only in the first cycle of a
core reset, and everything that the valid feeds stays in reset for the rest of
the minimum reset length, so only a one-cycle reset pulse, which the interface
forbids, could show it.
