Limber-SKE integration notes
============================

Limber-SKE is handed over as one flat hardened block, ``skew_engine``, on
ASAP7. The die is 200.88 x 100.44 um, with its supply pins on M9 and its
signal pins on M4 to M6. The chip carries one instance, clocked at 937.5 MHz
on ``core_clk`` and 125 MHz on ``ring_clk``. Figures below name the run that
made them (see the run records).

Views
-----

``make views`` writes the views from the final stage (13_vt, after Vt
recovery) into ``build/skew_engine/views/``. They are rebuilt, not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and origin
   * - ``skew_engine.gds``
     - the final DEF streamed with the kit's cell GDS. The row stores and
       banks (``fakeram_256x128``, ``fakeregfile_64x64``) are empty cells,
       since the platform has only their abstracts, so the chip's GDS merge
       must supply them.
   * - ``skew_engine.lef``
     - abstract of the routed block, with pins as drawn and every layer that
       it uses blocked over the whole die
   * - ``skew_engine.v``
     - the final netlist, without taps, fillers and decaps
   * - ``skew_engine_ss.lib``, ``skew_engine_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session
       with that corner's Liberty alone, in functional mode, from the
       functional constraints without their ``set_driving_cell`` lines
   * - ``skew_engine_ss.spef``, ``skew_engine_ff.spef``
     - the flow's extraction with the platform's RCX rules, written by the
       session of each model. ASAP7 has one set of rules, so both carry the
       same wires.
   * - ``skew_engine_func.sdc``, ``skew_engine_shift.sdc``
     - each mode's constraints as the routed block reads them, written from
       the final database

The models hold ``scan_en`` at 0, so they carry no scan arcs. Paths through
the SRAMs rest on their typical-only views and are estimates.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Layer
     - Span (um)
   * - West
     - ``md_in_valid``, ``md_in_data[287:0]``
     - M6
     - y = 2.1 to 98.3
   * - West
     - ``fill_valid``, ``fill_key``, ``fill_qty``, ``fill_ready``
     - M4
     - y = 42.1 to 58.4
   * - East
     - ``md_out_valid``, ``md_out_data[287:0]``
     - M6
     - y = 2.1 to 98.3
   * - East
     - ``rq_valid[3:0]``, ``rq_data[127:0]``
     - M4
     - y = 11.8 to 88.7
   * - North
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
     - M5
     - x = 101.5 to 127.6
   * - South
     - ``core_clk`` (x = 95.5), ``core_rst_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - M5
     - x = 13.7 to 185.2

Bit ``i`` of ``md_in_data`` and of ``md_out_data`` lie on the same M6 track,
so the market-data bus can run straight through. The abstract blocks every
layer over the whole die, so the top's wires end at the pins and route around
the block.

Clocks and port budgets
-----------------------

Every port budget counts from the block's own registers at their mean clock
arrival. The top's tree must therefore reach ``core_clk`` and ``ring_clk``
that much earlier than the neighbouring registers. The Liberty models carry
this latency in their clock tree arcs, so a top timed with them sees it
without further settings. Sign-off measured these mean arrivals in r03.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 307 ps
     - 214 ps
     - 162 ps
   * - ``ring_clk``
     - 167 ps
     - 116 ps
     - 88 ps

Registers on port paths lie within 12.6 ps of the mean (r03). The table
gives the time outside the block in functional mode. Each minimum is 0, so
the block holds its own ports. The budgets assume the named driver at each
input and the named load at each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Driver or load
   * - ``fill_valid``, ``fill_key``, ``fill_qty`` in, ``fill_ready`` out
     - ``core_clk``
     - 425 ps
     - BUFx2, 2 fF
   * - ``md_in_*``
     - ``core_clk``
     - 530 ps
     - BUFx4
   * - ``md_out_*``
     - ``core_clk``
     - 480 ps
     - 6 fF
   * - ``rq_*``
     - ``core_clk``
     - 480 ps
     - 4 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - BUFx2, 4 fF
   * - resets, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``, and ``ring_clk`` for ``ring_rst_n`` and chain 7
     - 500 ps
     - BUFx4, 4 fF

In scan shift both clocks run at 100 MHz, and every port has 2.5 ns outside
the block. The resets are asynchronous and must stay inactive while the
chains shift.

Ring address and resets
-----------------------

The block's ring node answers to the address in the 6-bit parameter
``RING_NODE``, which is 1 in the views. Every node on the chip's ring needs an
address of its own. A different address needs a rebuild with the parameter's
value changed in ``rtl/skew_engine.sv``, since the hardened netlist holds it
as constants.

Each reset must be held low for at least four ``ring_clk`` cycles (32 ns),
with both clocks running. The interface note, section Resets, gives what each
reset does at the ports.
