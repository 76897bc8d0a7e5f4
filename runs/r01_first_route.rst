r01: first route
================

The first pass from the placed design through the clock tree, routing and the
final stage. It decided how the tree is built and which of the flow's
constraints repair works against.

Scan enable after the tree
--------------------------

The first repair after the tree started at -293 ps and stopped at -100 ps,
with 18,000 threshold swaps, on paths that sign-off never times::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: g_lane[0].u_lane.u_gate_s2.u_icg
     500.0  912.0 ^ input external delay
                            -293.1   slack (VIOLATED)

Once the tree stands, the input delay counts from the mean register arrival
(412 ps at SS), while the one-period bound on ``scan_en`` ignores clock
latency at the registers. That left under 200 ps for a tree to 5,600 scan
enables. The flow's constraints now give ``scan_en`` its input delay from the
clock port, as the bound's comment intends. Sign-off holds ``scan_en``
constant in both modes, so it is not affected. Repair then started at -25 ps
on the accumulate loop and ended at +30 ps.

Macro clock lead
----------------

The first lead, one BUFx2 in front of every leaf's registers with the macro
pins on the leaf's driver side, measured -16 to +44 ps at SS. The macros'
clock pins load a net with 25 fF each, and one of them had been hung behind a
clock gate. Each macro now gets a buffer of its own at its pins, on a net no
clock gate feeds, moved up the tree until it leads the mean register arrival
by about 45 ps at FF. Every leaf gets a chain of two buffers. The lead then
measured 37 to 56 ps at FF, and hold repair added no buffer on a macro input.

Market-data stage 2 region
--------------------------

Detailed placement failed on ``u_md_pipe.u_gate_stage2.u_icg``. The tree
builder had sized the clock gate to ICGx8DC, wider than the 1.51 um region,
and put 16 lead buffers into the region's group. The group now keeps its
registers alone, and repair leaves them at their size.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - 8_cts
     - +37.4
     - +3.9
     - 3,073 hold buffers, 1,286 of them on input ports
   * - 9_grt
     - +15.3
     - +7.1
     - overflow 16 tracks at first, none after lighter derating of M4 to M7
   * - 10_drt
     -
     -
     - no violation after five iterations
   * - 11_final
     - +34.9
     - -1.0
     - flow's extraction, with ``scan_en`` free

The router's checker found nothing, and the GDS streamed with the two macros
as empty cells. The whole sign-off of this layout is in
``r02_first_signoff.rst``.
