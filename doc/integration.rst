Dargaville-ME integration notes
===============================

Dargaville-ME is delivered to the chip as a hard macro, ``dargaville_me``, with an outline of
211.68 x 133.65 um. The chip reads its abstract LEF and its timing models at SS and FF from ``views/``,
and takes its GDS, netlist, SPEF and the constraints of both modes from ``make views``. The views and the
figures below come from the final database of run 015, the release run of release 1.0 (commit 82cb2fd),
and each table names the run behind its figures. Run 015 repeated every figure of run 014 (commit
d86e5db), the earlier sign-off run, exactly.

Every figure that includes an SRAM path or the SRAM supply current rests on ``fakeram_256x64``, a model
with a typical view only and no layout, and is therefore an estimate. This covers the static drop and the
timing of every register that an SRAM clocks or feeds. None of the port paths in the tables below passes
through an SRAM.

Pins
----

The pins below are those of the abstract LEF of run 015 (commit 82cb2fd). All signal pins are 24 nm wide
and 84 nm deep, and none lies on the south edge. The pixel and vector pins sit above the SRAM band,
which ends 46.16 um above the south edge.

======== ====== ============================================================== ============================
Edge     Layer  Pins                                                           Span along the edge (um)
======== ====== ============================================================== ============================
West     M4     ``s_axis_pix_tvalid``, ``_tdata[63:0]``, ``_tuser[1:0]``,      y 68.06 to 78.07
                ``_tlast``, ``_tready`` (69 pins)
East     M4     ``m_axis_vec_tvalid``, ``_tdata[63:0]``, ``_tlast``,           y 79.39 to 131.16
                ``_tready`` (67 pins)
North    M5     ``clk`` (x 140.94), ``cfg_clk`` (x 141.04)                     middle third of the edge
North    M5     ``rst_n``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``,             x 157.34 to 210.84
                ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``,
                ``cfg_rdata[31:0]``, ``scan_en`` (x 208.81),
                ``scan_in[15:0]``, ``scan_out[15:0]``
South           none
======== ====== ============================================================== ============================

Supply pins
-----------

``VDD`` and ``VSS`` are the block's mesh on M8 and M9, and no signal pin uses either layer. In the LEF of
run 015 (commit 82cb2fd) every strap is 1.6 um wide, and each net repeats every 21.6 um.

======= ========================= ================================================ ====================
Net     Layer and direction       Centre lines (um, from the block origin)          Extent (um)
======= ========================= ================================================ ====================
``VDD`` M9, vertical, 10 straps   x = 8.16 + 21.6 k, k = 0 to 9                    y 2.151 to 131.499
``VSS`` M9, vertical, 10 straps   x = 6.16 + 21.6 k, k = 0 to 9                    y 2.151 to 131.499
``VDD`` M8, horizontal, 6 straps  y = 8.16 + 21.6 k, k = 0 to 5                    x 2.16 to 209.52
``VSS`` M8, horizontal, 6 straps  y = 6.16 + 21.6 k, k = 0 to 5                    x 2.16 to 209.52
======= ========================= ================================================ ====================

A top meets the block on M9. The block is placed so that the top's M9 straps of each net fall on the
block's M9 pins (the same 21.6 um pitch and 1.6 um width), and the top's straps end on the pins, so that
the block's mesh continues its own. The top's M8 straps stop at the block's edge, because the block owns
M8 and M9 inside its outline. No top has been built on these views yet, so this connection has not been
run through a power-grid or LVS check.

Static drop
-----------

The specification allows a static drop of 2% per rail. In a hierarchy the drops of the levels add, so
that figure is shared between the block and the levels above it.

================================ ================ ================
Figure (run 015, commit 82cb2fd) ``VDD``           ``VSS``
================================ ================ ================
Block's own worst drop           11.4 mV, 1.63%   6.6 mV, 0.94%
Left for the levels above        2.6 mV, 0.37%    7.4 mV, 1.06%
================================ ================ ================

The block's drop was measured by the sign-off command at 0.7 V and 77.0 mW in total, of which 48.1 mW
(about 6.0 mW for each SRAM) is in the SRAMs, and with every M9 pin of the net taken as an ideal source
along its whole length. The top must therefore hold its own drop to the block's M9 pins within the share
that is left, which on ``VDD`` is small. Because the SRAM current comes from the typical-only SRAM
model, both drops are estimates.

Clocks
------

The timing models carry the block's clock insertion in every arc, and state it on the clock pins as
``min_clock_tree_path`` and ``max_clock_tree_path``. The top balances the block against its own
registers by this insertion, so its tree must reach the block's ``clk`` pin earlier than its own
registers by about the block's mean register arrival.

=========== ======= ===================== ======================= ================================
Clock       Corner  Model tree path (ps)  Register arrival (ps)   Register arrival as signed off
                    min to max            min, mean, max          (ps) min, mean, max
=========== ======= ===================== ======================= ================================
``clk``     SS      244.2 to 341.3        251.6, 274.1, 306.2     323.3, 346.4, 379.6
``clk``     FF      154.4 to 223.9        158.3, 177.9, 208.5     182.5, 202.3, 232.9
``cfg_clk`` SS      62.0 to 81.0          63.7, 69.1, 71.3        102.1, 107.5, 109.8
``cfg_clk`` FF      41.4 to 54.2          42.5, 47.9, 50.2        56.6, 62.1, 64.3
=========== ======= ===================== ======================= ================================

The register arrivals are run 015's final database (commit 82cb2fd) from ``make check-views``, midway
between early and late arrival at each register's clock pin. The first register column is without
derate or driving cell, as the model is written, and the last is with the functional constraints' 5%
derate and ``BUFx2`` driving the clock pin. The sign-off command measured 346.4 ps of mean ``clk``
latency and 56.3 ps of skew in the same run. The SRAM clock pins load the register tree, and their
capacitance comes from the typical-only SRAM model.

With ideal clocks, OpenSTA takes the model's clock tree path off the block's arcs, as if the top's tree
had already balanced it. At SS the clock-to-output times then shrink by up to 341.3 ps and the input
setup times grow by 244.2 ps. The figures below hold with propagated clocks.

Port timing
-----------

The block was closed against the following budgets, all counted from the mean clock arrival at the
block's registers. The constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``, and
``make views`` writes them with every value resolved as ``dargaville_me_func.sdc`` and
``dargaville_me_shift.sdc``.

========================================== ============= ========================= =========================
Ports                                      Clock         Functional mode           Shift mode (10 ns)
========================================== ============= ========================= =========================
pixel stream inputs, ``s_axis_pix_tready`` ``clk``       420 ps outside            3,000 ps outside
vector stream, ``m_axis_vec_tready``       ``clk``       375 ps outside            3,000 ps outside
register port                              ``cfg_clk``   5,000 ps outside          3,000 ps outside
``scan_in``, ``scan_out``                  ``clk``       282.3 ps (30% of 941)     3,000 ps (30%)
``scan_en``                                ``clk``       held at 0                 3,000 ps (30%), below
``rst_n``, ``cfg_rst_n``                   own clock     at most 941 ps, no hold   at most 941 ps, no hold
========================================== ============= ========================= =========================

Every input is driven by ``BUFx2_ASAP7_75t_R``. Stream outputs see 5 fF, and the register port and scan
outputs 10 fF (5 fF on the register port in the shift mode). The minimum input and output delays are 0,
with 8 ps of hold uncertainty, 28 ps of setup uncertainty and 5% derate.

The models give the block's side of these budgets, counted from the clock edge at the block's clock pin
with the insertion included. The worst figures of each port group follow (run 015, commit 82cb2fd, from
the committed models, without derate or driving cell). A negative setup time means that the data may
arrive after the clock edge at the pin.

=========================================== =========== =========== =========== ===========
Inputs                                      Setup SS    Hold SS     Setup FF    Hold FF
=========================================== =========== =========== =========== ===========
``s_axis_pix_tdata``                        -92.5 ps    154.2 ps    -95.2 ps    130.7 ps
``s_axis_pix_tuser``                        28.8 ps     151.5 ps    -23.0 ps    128.3 ps
``s_axis_pix_tvalid``                       -48.9 ps    165.4 ps    -61.4 ps    135.4 ps
``s_axis_pix_tlast``                        35.8 ps     155.4 ps    -19.8 ps    129.9 ps
``m_axis_vec_tready``                       71.8 ps     189.2 ps    34.2 ps     141.6 ps
``cfg_req``, ``cfg_we``, ``cfg_addr``,      450.3 ps    9.1 ps      209.0 ps    22.8 ps
``cfg_wdata[15:0]`` (to ``cfg_clk``)
=========================================== =========== =========== =========== ===========

=========================================== =========== =========== =========== ===========
Outputs, at 5 fF (stream) or 10 fF (port)   Latest SS   Earliest SS Latest FF   Earliest FF
=========================================== =========== =========== =========== ===========
``s_axis_pix_tready``                       560.3 ps    434.9 ps    354.0 ps    257.1 ps
``m_axis_vec_tvalid``                       570.0 ps    471.6 ps    333.4 ps    279.5 ps
``m_axis_vec_tdata[54:0]``                  525.5 ps    386.6 ps    296.7 ps    239.9 ps
``m_axis_vec_tlast``                        541.9 ps    512.5 ps    310.1 ps    298.1 ps
``cfg_ack`` (from ``cfg_clk``)              287.4 ps    209.5 ps    153.9 ps    119.5 ps
``cfg_rdata`` (from ``cfg_clk``)            226.5 ps    189.1 ps    127.0 ps    111.8 ps
=========================================== =========== =========== =========== ===========

The latest clock-to-output is the model's, and the earliest is the block's own timing, because the model
has no such figure. ``cfg_wdata[31:16]``, the constant bits of ``cfg_rdata`` (16 and 31 to 19) and
``m_axis_vec_tdata[63:55]`` have no arc.

Because the models have one clock-to-output figure for each output transition, the latest, a top that
checks hold at a receiver of these outputs with the models alone is optimistic by about the difference
between the two columns. ``make check-views`` puts the worst case at 125 ps at SS and 94 ps at FF, both
on ``s_axis_pix_tready``. The top must either allow that margin or time the block's netlist flat with its
SPEF.

The models are written without derate and without a driving cell, because ``write_timing_model`` counts
an input's driving cell into every arc, so the top applies its own derate and drivers to the block's
arcs. The block's own timing with the functional constraints' ``BUFx2`` on every input and 5% derate is
up to 93 ps more demanding on input hold and 108 ps later on clock-to-output at SS (36 ps and 45 ps at
FF). Most of that is the driving cell and derate on ``clk``, which add about 72 ps of insertion at SS and
24 ps at FF and which the top's own tree and derate replace.

Resets
------

Both reset pins are active low and enter a two-flop synchronizer on their own clock, with synchronous
assertion and release, so a reset takes effect two or three edges of its clock after the pin falls. Both
clocks must run during every reset.

============= ======== ===================================================================
Reset         Minimum  Use
============= ======== ===================================================================
Both          50 ns    At power-up and after scan shift. Release in either order.
``rst_n``     50 ns    Aborts the job on ``clk``. The registers keep their values.
``cfg_rst_n`` 40 ns    Restores the register defaults and clears the status bits.
============= ======== ===================================================================

The ``rst_n`` minimum covers three ``clk`` periods to enter reset and four ``cfg_clk`` periods for
engine-in-reset to reach the register port (42.8 ns). The ``cfg_rst_n`` minimum is four ``cfg_clk``
periods. After both resets, a start should be written only once the ``STATUS`` engine-in-reset bit reads
0, or it is refused. The Dargaville-ME interface specification gives the effect of each reset at the
ports.

Scan
----

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. In the shift mode
``scan_en`` is 1 and both clock pins take one tester clock at 10 ns. ``scan_en`` also drives the test
enable of every clock gate. The SRAMs and the four reset synchronizer flops are not in the chains.

========== ==================================================================== ==================
Chains     Content (stitch stage, run 015, commit 82cb2fd)                      Flops
========== ==================================================================== ==================
0 to 10    ``clk`` flops                                                        802 each
11 to 14   ``clk`` flops                                                        801 each
15         65 ``cfg_clk`` flops, a ``DLLx1`` lockup latch, 736 ``clk`` flops    801
========== ==================================================================== ==================

The lockup latch is clocked by ``cfg_clk`` and is transparent while it is low, so the first ``clk`` flop
behind it takes the bit that the last ``cfg_clk`` flop held before the edge, whatever the skew between
the two trees. ``SDFH`` flops have only an
inverted output, so every flop inverts the shifted bit, and a chain with an odd number of flops delivers
its bits inverted at ``scan_out``.

``scan_en`` has a budget of 30% of the shift period, 3,000 ps, from the tester side. The shift
constraints time it as an input with that budget, so its tree to the scan flops and clock gates is
checked at sign-off, and in run 015 (commit 82cb2fd) the shift mode met setup at SS with 518.1 ps to
spare. The models are written in the functional mode, where ``scan_en`` is held at 0, so they carry no
arc for it.

Halos and keep-outs
-------------------

The abstract obstructs M1 to M9 over the whole outline, so the top places no cell and routes no wire
inside it, and meets the block only at its pins. Inside, the core is inset 2.16 um from the die on every
side. The eight SRAMs stand along the south core edge with a 2 um halo to the rows, and the band up to
46.16 um above the south die edge, with the four channels between the SRAM pairs, holds no rows
(``flow/floorplan.tcl``).
