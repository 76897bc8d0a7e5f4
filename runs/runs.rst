Runs
====

Slacks are sign-off's in functional mode, setup at SS and hold at the worst
corner. Overflow is that of the last global route, and DRC counts the
router's markers and the deck's judged ones. Area is standard-cell area and
utilization of the core with the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - 81de0e7
     - 11_final, whole sign-off
     - +45.7
     - 0
     - +2.0 (shift -9.1)
     - 0
     - 0
     - 4,101 um2, 57.0%
   * - r02
     - fd6513b
     - 12_eco, whole sign-off
     - +25.7
     - 0
     - +1.2
     - 0
     - 0
     - 4,025 um2, 56.6%
   * - r03
     - 8b73d1e
     - 13_vt, sign-off slack, clocks, electrical
     - +26.4
     - 0
     - +1.2
     - 0
     - 0 (router's check)
     - 4,025 um2, 56.6%
   * - r04
     - a30100c
     - 13_vt from a clean build, whole sign-off (``make signoff``)
     - +26.4
     - 0
     - +1.2
     - 0
     - 0
     - 4,025 um2, 56.6%
   * - r05
     - bc7a949
     - 13_vt from a clean build, whole sign-off (``make signoff``), SIGNOFF PASS
     - +26.4
     - 0
     - +1.2
     - 0
     - 0
     - 4,025 um2, 56.6%
   * - r06
     - 7928861
     - 13_vt at 353 rows, whole sign-off, SIGNOFF PASS
     - +34.6
     - 0
     - +1.2
     - 0
     - 0
     - 4,030 um2, 57.6%
   * - r07
     - 951eb7c
     - 13_vt, scan chains ordered along the tree, whole sign-off with ``--record``, SIGNOFF PASS
     - +29.1
     - 0
     - +5.9
     - 0
     - 0
     - 3,930 um2, 57.0%
   * - r08
     - 37475ca
     - 13_vt from a fresh clone (``make signoff``), then ``signoff run --release``, SIGNOFF PASS, release 1.0
     - +29.1
     - 0
     - +5.9
     - 0
     - 0
     - 3,930 um2, 57.0%
   * - r09
     - 85ce7fb
     - 13_vt with every unit fenced, whole sign-off, failed only ``record`` (figures of r08)
     - +23.4
     - 0
     - +1.7
     - 1
     - 0
     - 4,006 um2, 57.4%
   * - r10
     - 790ade9
     - 13_vt with units by reached pins, reset and requote pins beside their fences, fanout limit 48; whole sign-off, failed only ``record``
     - +35.0
     - 0
     - +7.4
     - 2
     - 0
     - 4,027 um2, 57.6%
   * - r11
     - 5acdf36
     - 13_vt with a clock trunk for each lane, sign-off slack and clocks only
     - +36.3
     - 0
     - +7.1
     - 1
     - not run
     - not run
   * - r12
     - 5d28688
     - 13_vt, fenced floorplan with lane trunks, whole sign-off with ``--record``, SIGNOFF PASS
     - +36.3
     - 0
     - +7.1
     - 1
     - 0
     - 4,003 um2, 57.4%
   * - r13
     - 5a90ede
     - 13_vt from a fresh clone (``make signoff``), then ``signoff run --release``, SIGNOFF PASS, release 1.1
     - +36.3
     - 0
     - +7.1
     - 1
     - 0
     - 4,003 um2, 57.4%
   * - r14
     - 2915e6d
     - 14_reset_eco, the reset ECO on r13's final stage, whole sign-off of the ECO configuration with ``--record``, SIGNOFF PASS
     - +31.5
     - 0
     - +5.7
     - 1 (base, not rerun)
     - 0
     - 4,013 um2, 57.5%
   * - r15
     - 4c163b3
     - 14_reset_eco from a fresh clone (``make signoff``), then ``signoff run --release``, release 1.2
     - +31.5
     - 0
     - +5.7
     - 1 (base, not rerun)
     - 0
     - 4,013 um2, 57.5%
   * - r16
     - 4c163b3
     - r15's final stage timed at 1.0 ns by the flow's timer, nothing built
     - -44.5 (flow, 1.0 ns)
     - -11,745 (flow)
     - not timed
     - not rerun
     - not rerun
     - 4,013 um2, 57.5%
   * - r17
     - 73a34bd
     - 13_vt at 1.0 ns with spare cells, whole sign-off of both grades with ``--record``, SIGNOFF PASS
     - +30.8 (937.5 MHz: +97.5)
     - 0
     - +4.2
     - 0
     - 0
     - 4,141 um2, 58.2%
   * - r18
     - dff5080
     - 13_vt from a fresh clone (``make signoff``, both grades), then ``signoff run --release`` of both, release 1.3
     - +30.8 (937.5 MHz: +97.5)
     - 0
     - +4.2
     - 0
     - 0
     - 4,141 um2, 58.2%
   * - r19
     - b080460
     - 14_status, the saturation status ECO on 13_vt: the gate list timed on six routed trials, then whole sign-off of both ECO configurations with ``--record``, SIGNOFF PASS
     - +6.2 (937.5 MHz: +72.9)
     - 0
     - +4.3
     - not reported by the incremental route
     - 0
     - 4,141 um2, 58.2%
   * - r20
     - 84fa5f5
     - 14_status from a fresh clone (``make signoff``, both ECO configurations), then ``signoff run --release`` of both, release 1.4
     - +6.2 (937.5 MHz: +72.9)
     - 0
     - +4.3
     - not reported by the incremental route
     - 0
     - 4,141 um2, 58.2%
   * - r21
     - a8e46e9
     - 13_vt of the folded RTL with release 1.3's clock tree stage (354 rows); a whole sign-off of 1000 MHz on a rebuild with the revision ties moved, failing ``electrical`` and ``record``
     - +31.4
     - 0
     - +7.2
     - 0
     - 0
     - 4,172 um2, 58.0%
   * - r22
     - fc65e1e
     - 13_vt with the clock tree to its plan at the frozen 353 rows, then whole sign-off of both grades with ``--record``, SIGNOFF PASS
     - +32.1 (937.5 MHz: +98.8)
     - 0
     - +5.2
     - 0
     - 0
     - 4,102 um2, 58.0%
   * - r23
     - fc65e1e
     - 14_revision, the layout revision raised to 13 in metal on a copy of r22's 13_vt; ``frozen``, goals, placement, bench and routing only
     - +40.0 (flow's timer)
     - 0
     - +6.8 (flow's timer)
     - not reported by the held route
     - 0
     - 4,102 um2, 58.0%
   * - r24
     - 03c732e
     - 13_vt from a fresh clone (``make signoff``, both grades), then ``signoff run --release`` of both, release 1.5
     - +32.1 (937.5 MHz: +98.8)
     - 0
     - +5.2
     - 0
     - 0
     - 4,102 um2, 58.0%
   * - r25
     - 8b5be13
     - 9_grt of the compact layout at its outline settings alone, and four trial variants; stopped by overflow, not routed in detail or signed off
     - +18.0 (flow's timer after repair, -105.0 before)
     - 0 (flow's timer)
     - +3.2 at FF (flow's timer)
     - 2
     - not routed
     - 10,760 um2 of cells and macros, 68% (the flow's figure at global route)
   * - r26
     - 2339c5a
     - 13_vt of the compact layout with its own checks, then whole sign-off of ``skew_engine_compact_1000`` and ``skew_engine_compact`` with ``--record``, SIGNOFF PASS
     - +42.6
     - 0
     - +7.5
     - 0
     - 0
     - 4,097 um2, 68.2%
   * - r27
     - b714e04
     - both layouts from a clean checkout (``make signoff``) and ``--release`` runs of the four configurations, SIGNOFF PASS; released layout (first figures) and compact layout
     - +32.1; +42.6
     - 0
     - +5.2; +7.5
     - 0
     - 0
     - 4,102 um2, 58.0%; 4,097 um2, 68.2%
   * - r28
     - c22c334
     - both layouts from a clean checkout (``make signoff``) and ``--release`` runs of the four configurations, SIGNOFF PASS, both final DEFs equal to their checksums; released layout (first figures) and compact layout
     - +32.1; +42.6
     - 0
     - +5.2; +7.5
     - 0
     - 0
     - 4,102 um2, 58.0%; 4,097 um2, 68.2%
   * - r29
     - 56323eb
     - reset mends at the ports, both layouts laid out again from synthesis, both from a clean checkout (``make signoff``) and ``--release`` runs of the four configurations, SIGNOFF PASS, both final DEFs equal to release 1.8's checksums; released layout (first figures) and compact layout
     - +43.4; +35.6
     - 0
     - +7.9; +6.9
     - 0
     - 0
     - 4,140 um2, 58.2%; 4,117 um2, 68.3%
   * - r30
     - 6c85d7a
     - the fill FIFO's clear after a core reset of one cycle mended, both layouts laid out again from synthesis, both from a clean checkout (``make signoff``) and ``--release`` runs of the four configurations, SIGNOFF PASS, both final DEFs equal to release 1.9's checksums; released layout (first figures) and compact layout
     - +33.7; +44.6
     - 0
     - +4.0; +5.7
     - 0
     - 0
     - 4,134 um2, 58.1%; 4,032 um2, 67.7%
