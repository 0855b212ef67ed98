Top clock tree: H-tree to the slices
====================================

We built the top's clock tree on the placed top of ``top_placement.rst``
(``top_place_scan_gate`` in the run table), against the slice's abstract
after its clock tree (``4_cts``), with the top's ``config.mk`` and ORFS's
``do-cts`` at 4 threads in a work folder of its own. A second run on the
placement rebuilt since (``top_place_rebuild``) is given at the end. The flow step runs ``flow/cdd_top/clock_tree.tcl`` before the tree
builder and ``flow/cdd_top/clock_balance.tcl`` after it.

Structure
---------

The slice clock pins stand in four columns 103.68 um apart, at the east
end of each slice, one north and one south pin per column. The H-tree is
centred on these pins, not on the die: its root is at x = 253.3 um on the
spine's centre line, 50 um east of the die centre.

* ``clk`` enters on the south edge below the channel between slices 5 and
  6. One buffer at the port and one where the channel meets the spine
  (``clk_entry_1``, ``clk_entry_2``) carry it 124 um north and then 65 um
  to the root.
* Root, two midpoint buffers and four leaf buffers (``htree_*``) are placed
  by script on the free site nearest their ideal point and made FIRM. Each
  leaf drives the north and south slice pins of its column, 24.6 um each
  way. All nine trunk cells are ``BUFx16f_ASAP7_75t_SL``, their nets are
  dont_touch and carry a double width and spacing rule.
* Each leaf also feeds a tap buffer beside it, which drives the top
  registers nearest that column (742 to 1,144 registers a branch). The tree
  builder runs with ``-clk_nets`` on these four tap nets and ``ctl_clk``
  only. The two memories' three clock pins are held off the tree and then
  joined to the nearest register leaf.
* After the tree, ``BUFx4_ASAP7_75t_L`` delay buffers go ahead of each
  branch's head until the branch's mean register arrival at SS meets the
  slice pins' mean arrival plus the slice's own insertion (the midpoint of
  the Liberty's early and late clock tree paths, 318.6 ps). Then
  ``clock_post.tcl`` reads the SDC again and repairs timing.

From the log::

    [INFO FLW-0963] clk_top_head_0: 477.2 ps before, 526.1 ps after 2 delay buffers
    [INFO FLW-0963] clk_top_head_1: 442.7 ps before, 540.0 ps after 4 delay buffers
    [INFO FLW-0963] clk_top_head_2: 393.8 ps before, 539.4 ps after 6 delay buffers
    [INFO FLW-0963] clk_top_head_3: 384.1 ps before, 529.4 ps after 6 delay buffers
    [INFO FLW-0964] slice pins at 217.4 ps, slice registers at 536.0 ps

Results
-------

Clock arrivals were read on ``4_cts.odb`` with ``func.sdc`` and propagated
clocks, wires estimated from placement at M5's resistance and capacitance
(as the flow estimates clock nets), each corner alone. "Mid" is the midpoint
of the early and late arrival. Slice registers are the slice pin's arrival
plus the slice Liberty's clock tree paths (SS 287.7 to 349.5 ps, FF 185.5
to 225.8 ps). The stock column is the tree builder alone on the same
placement, before repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - H-tree, after repair
   * - slice pins, mid at SS (ps)
     - 270.8 to 352.8
     - 216.7 to 218.1
   * - slice pins, late at SS (ps)
     - 288.0 to 373.0
     - 230.9 to 232.4
   * - slice pins, mid at FF (ps)
     - 179.7 to 253.8
     - 160.1 to 161.4
   * - top registers, mid at SS: min, max, mean (ps)
     - 513.7, 605.4, 532.0
     - 483.3, 568.3, 534.4
   * - top registers, mid at FF: min, max, mean (ps)
     - 309.2, 383.8, 321.4
     - 323.3, 378.8, 343.8
   * - memory clock pins, late at SS (ps)
     - 298.4 to 304.9
     - 585.7 to 588.0
   * - slice registers (estimate), late max at SS (ps)
     - 722.5
     - 581.9
   * - whole chip, late max at SS (ps)
     - 722.5
     - 606.2 (a top register)
   * - whole chip, latest late less earliest early at SS (ps)
     - 240.5
     - 154.0, 142.8 with the shared trunk credited
   * - whole chip, the same at FF (ps)
     - 203.3
     - 101.5, 93.6 with the shared trunk credited
   * - setup WNS / TNS at SS (ps)
     - -74.9 / -5,170.5 before repair
     - +2.2 / 0
   * - hold WNS at SS / FF (ps)
     - -104.1 / -81.9 before repair
     - +24.4 / +9.9
   * - clock buffers on ``clk``
     - 414 and 284 dummy loads
     - 454 and 303 dummy loads
   * - cells, cell area, utilization
     -
     - 30,535, 4,268 um2, 14.1%

The 454 buffers on ``clk`` are 9 trunk cells, 4 taps, 4 branch heads, 18
delay buffers and 419 from the tree builder. ``ctl_clk`` has 24 buffers
and 17 dummy loads. Repair inserted 75 setup buffers and 1,165 hold
buffers (``RSZ-0032``) and resized 1,201 cells. Every trunk and delay cell
has its supplies connected.

The H-tree brings the eight slice pins within 1.4 ps of each other at SS,
and takes the slices' registers from 722 ps to an estimated 582 ps. The
memories now sit on register leaves instead of 250 ps ahead of the
registers.

What is still missed
--------------------

* Insertion: the latest top register reaches 606.2 ps at SS, 11 ps over
  595 ps. The late tail is a few leaves of branch 0 in the channel between
  slices 4 and 5 (600 to 606 ps, leaf buffers down to 12 um from the
  south edge) and branch 1's west end (588 to 596 ps).
* Skew: 142.8 ps at SS against 100 ps. The slices' registers alone span
  490 to 582 ps, and the top registers 452 to 606 ps, because the tree
  builder leaves each branch's leaves about 85 ps apart (mid) and the
  unshared paths below the root are about 450 ps long.
* Putting delay buffers ahead of the early leaves of each branch, up to the
  branch's latest tenth, was tried and dropped: the top registers' late
  maximum went to 634.4 ps and setup to -27.4 ps (393 endpoints).

The flow's own timing (``flow.sdc``, which leaves ``scan_en`` free) still
shows ``scan_out[0]`` to ``[70]`` at -4,410.9 ps: the slice's chain output
through its gate to the port against the 4,500 ps output budget on the core
clock. Repair spent about five minutes on them to no effect::

    final |       0 |    1201 |       75 |     10 |   126 |    +0.0% | -4423.154 |   -41665.8 |  -291879.0 |     72 | scan_out[0]
    [WARNING RSZ-0062] Unable to repair all setup violations.

Rebuilt placement
-----------------

The same scripts on the rebuilt placement, with the slice's abstract of
the same rebuild (clock tree paths 287.7 to 350.0 ps at SS), ran clean
through ``do-cts``. The branches took 3, 4, 6 and 6 delay buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - slice pins, mid (ps)
     - 216.7 to 218.1
     - 160.1 to 161.4
   * - top registers, mid: min, max, mean (ps)
     - 527.5, 581.5, 540.3
     - 335.2, 383.9, 347.0
   * - slice registers (estimate), late max (ps)
     - 582.4
     - 397.7
   * - whole chip, late max (ps)
     - 619.6 (a top register)
     - 408.8
   * - whole chip, latest late less earliest early (ps)
     - 129.4, 118.3 with the shared trunk credited
     - 95.2, 87.3 with the shared trunk credited
   * - setup WNS, hold WNS (ps)
     - +1.9, +20.2
     - +213.1, +9.9

The top registers span less here (54 ps mid), but their mean sits at the
slices' and their late tail still reaches 619.6 ps, so insertion and skew
at SS are missed as above. Repair inserted 1,256 hold buffers.

Not checked
-----------

* Every figure rests on placement estimates and on the slice's abstract
  from ``4_cts``, whose clock tree paths include the slice SDC's driving
  cell; they are estimates. The trunk's double-width routing is not yet
  routed, and ``make clock-insertion`` on routed views has not been run.
* Sign-off's timing and clock checks were not run on this database.

One register tree
-----------------

The four register branches left 97 ps between two of them in the first
routed top. The top's 3,854 registers now hang on one head buffer at the
centroid of their clock pins, fed from the net that feeds the H-tree root,
and the tree builder makes one tree below it (4,139 sinks with dummy loads,
318 leaf buffers, depth 7 to 8). A trial on the first placement with the
head behind a tap buffer at the root put the registers 62 ps after the
slices' registers before any delay buffer, so the tap was left out.

From the second routed top's log::

    [INFO FLW-0963] clk_top_head_0: 454.2 ps before, 478.8 ps after 1 delay buffers
    [INFO FLW-0964] slice pins at 213.8 ps, slice registers at 463.8 ps

One delay buffer brings the registers' mean 15 ps past the target, and none
would have left it 9.6 ps short. The balance script adds a stage whenever
the shortfall is over 5 ps. Memory clock pins join only nets that drive
registers: the tree builder's dummy loads made a net two levels up count
as a leaf, and ``u_norm_mem``'s pin on it slowed a whole subtree by 92 ps.
