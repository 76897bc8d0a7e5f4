r22: the clock tree brought to its plan, and the layout of release 1.5
======================================================================

Release 1.3's clock tree missed its own plan: lane 2's gated groups ended
20.9 ps apart at SS against an aim of 10, three bank leads were 36 to 40 ps at
FF against a window of 40 to 50, and sign-off's register skew was 59.7 ps
against release 1.2's 51.2. The first layout of the folded RTL (run r21), with
the same stage, had lane 3's groups 14.4 ps apart and bank 3's lead at 34.4 ps.
This run reworks the clock tree stage, judges each change at the tree stage
and then after routing and sign-off, and ends with the layout that release 1.5
signs off.

Every figure of a group or a lead below is taken over every register of the
group, with the same script on both layouts: a group's figure is the mean
clock arrival of its registers, a lane's spread the largest minus the smallest
of its groups' means at SS, and a macro's lead the mean arrival of all
``core_clk`` registers minus the arrival at the macro's clock pin at FF.

Causes and fixes
----------------

- Lane 1's feed buffer stood about 40 um off the line from the root to its
  trunk, and the trunk net doubled back: the whole lane came 8 to 18 ps late.
  Each feed now stands on that line.
- The trunk's size was chosen for the least total error, which picked weak
  trunks for lanes 2 and 3 and left gates up to 28 ps late. The size that
  leaves no gate later than the tree builder had it now wins first.
- A group that came out late could not be brought back by its trim, and the
  second pass to the lane's median could only move a lane later (design
  review B7 and B8). A lane's target is now the core's mean, or 3 ps before a
  group that no trim brings forward; early groups get up to three delay
  buffers sized with the trim; the SS error counts twice; a group still more
  than 2 ps off is trimmed again.
- Registers outside the lanes' gated groups (valid flops, spare flops, the
  FIFO and configuration groups) came up to 44 ps early and set the register
  skew. Their leaves get delay buffers aimed at their lane's target or the
  core's mean.
- A macro moved onto a lane's feed net left the window, and its lead was
  measured before the macro buffers loaded the feeds (B9). Each macro now gets
  a buffer at its pins and one at the driver of its net, and every net and
  size is tried for the lead nearest 46 ps, after the balance. BUFx4f and
  BUFx5 fill the 17 ps step between BUFx4 and BUFx6f.
- A second lead buffer on every leaf put 25 to 30 ps of unshared clock into
  every register path, which cost about 5 ps of sign-off setup. Each leaf now
  has one.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build (all at eight threads)
     - Sign-off setup at SS, 1000 MHz
     - Hold at FF
     - Register skew
   * - Release 1.3 (r18)
     - +30.8 ps
     - +4.2 ps
     - 59.7 ps
   * - New stage with two lead buffers, 354 rows
     - +29.15 ps
     - not read
     - not read
   * - New stage, one lead buffer, 354 rows, ties in the middle of the fence
     - +31.95 ps
     - +6.69 ps
     - 35.0 ps
   * - The same with the ties beside their loads (506765b)
     - +32.1 ps
     - +7.4 ps
     - 42.7 ps
   * - The frozen 353 rows (ebc6cd1)
     - +22.0 ps
     - +5.1 ps
     - 36.1 ps
   * - Global route's setup repair only under its margin
     - +23.3 ps
     - +5.2 ps
     - 36.5 ps
   * - Vt recovery keeping 40 ps (fc65e1e), the layout of release 1.5
     - +32.1 ps
     - +5.2 ps
     - 36.5 ps

The outline of the first builds had one row too many (run r21). With the
frozen 353 rows, the global route stage's setup repair, with every path met
at +30.5 ps, resized 685 cells for area and power and kept a pass that left
+14.8 ps::

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   30.528 | ...
       2f |       0 |     685 |        0 |      0 |     1 |    +0.0% |   12.545 | ...
    final |       0 |     685 |        0 |      0 |     1 |    +0.0% |   14.776 | ...

It now runs only when a path misses its margin, at global route and in the
ECO stage. Sign-off's worst paths were then the fill inputs into the fill
FIFO's clock gates (+23.3 ps), which the flow's timer read 38.2 ps after Vt
recovery: its two-corner session counts the port budgets from a reference
arrival of 319.2 ps, where sign-off's is 328.2 ps. Vt recovery now keeps 40
ps instead of 30, which leaves those paths at +32.1 ps and above in sign-off
and costs 0.5 points of SLVT (2.3% to 2.8% of cells).

The layout of release 1.5
-------------------------

Clock tree stage (placement estimate) and final layout (extracted), against
release 1.3 measured the same way:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3, tree stage / final
     - Release 1.5, tree stage / final
     - Aim
   * - Lane 0, 1, 2, 3 groups apart at SS
     - 7.2, 7.0, 20.9, 8.2 / 6.5, 7.2, 20.7, 9.2 ps
     - 4.2, 5.0, 5.7, 5.5 / 9.8, 7.6, 6.7, 7.5 ps
     - 10 ps
   * - Bank 0, 1, 2, 3 lead at FF
     - 40.6, 44.1, 40.1, 39.6 / 39.3, 42.2, 35.9, 36.8 ps
     - 45.8, 44.7, 44.7, 45.6 / 45.3, 40.7, 44.4, 43.9 ps
     - 40 to 50 ps
   * - Row store 0, 1, 2, 3 lead at FF
     - 44.9, 43.3, 42.8, 41.6 / 45.7, 41.2, 37.5, 38.5 ps
     - 44.5, 44.3, 44.7, 44.8 / 50.7, 44.5, 44.5, 43.8 ps
     - 40 to 50 ps
   * - Register skew of ``core_clk`` at SS (all registers)
     - 63.5 / 61.1 ps
     - 33.2 / 36.0 ps
     -
   * - Hold at FF, flow's timer
     - +5.3 / +4.5 ps
     - +4.3 / +6.8 ps
     - +4.2 ps (sign-off)

A bank's lead is that of its earlier clock pin. Every aim is met at the tree
stage. After routing, row store 0's lead reads 50.7 ps, 0.7 ps over the
window: the extracted wire to its clock pins is slower than the placement
estimate that the search used. The row store's hold and its write data's
setup pass in sign-off at both grades; the lead stays open.

The revision ties stand at (188.7, 90.7) and (189.3, 90.7) um, beside their
four load pins.

The tree stage inserted 1,005 hold buffers (31 before the balance, 974
after), against 1,088 in release 1.3, and took 128 s at eight threads, against 59 s.

The layout has 55 spare clusters. The closest cluster centres of each fence
are 12.96 um apart in the west fence, 9.11, 10.80, 6.53 and 10.73 um in lanes
0 to 3, 25.92 um in the east fence and 12.94 um in the ring fence, against
the least spacing of 5 um. No spare cell lies more than 1.91 um from its
cluster's centre, against the radius of 5 um.
