Dargaville-ME integration notes
===============================

Dargaville-ME is delivered to the chip as a hard macro, ``dargaville_me``, with an outline of
211.68 x 133.65 um. The chip reads its abstract LEF and a pair of timing models at each of SS and FF from
``views/``, and takes its GDS, netlist, SPEF and the constraints of both modes from ``make views``
(``build/views``). The committed views are release 1.3.2's, from the development build of run 032, which
that run's release build rebuilt. The views of release 1.3 and earlier releases are at their tags.

Release 1.3 is a new implementation, from synthesis to routing, of release 1.2.1's function at the same
outline and clock. The tie rule of the search, which releases 1.2 and 1.2.1 added as an ECO on release
1.1's database, is part of the RTL. At the boundary release 1.3 differs from release 1.2.1 in three ways.
The two clock pins stand apart (Pins), every input has a transition budget over which the views are
characterised (Input transition budgets), and the block holds spare cells for the top's own ECOs (Spare
cells).

Release 1.3.1 keeps release 1.3's boundary: the same outline, pins, supply straps and budgets. Its
register port drops a start that it first samples at the edge at which ``cfg_rst_n`` takes effect, as the
Dargaville-ME interface specification gives in Resets at the ports, and its layout is new from synthesis,
with a ``BUFx24`` under the ``clk`` pin. Release 1.3.2 keeps the same boundary and RTL, with a clock tree
whose gated trees are balanced within 17.2 ps of the register mean and a ``scan_en`` tree split in four
behind its port buffer. The figures below are release 1.3.2's, from run 032, unless they name another
run.

Every figure that includes an SRAM path or the SRAM supply current rests on ``fakeram_256x64``, a model
with a typical view only and no layout, and is therefore an estimate. This covers the static drop and the
timing of every register that an SRAM clocks or feeds. The constraints derate the SRAM's delays by 10%
and, from release 1.1 on, take its setup and hold times 10% larger as well. None of the port paths in the
tables below passes through an SRAM.

Pins
----

The signal pins are those of release 1.0.1's abstract (run 016) except the two clock pins, which release
1.3 moves. All signal pins are 24 nm wide and 84 nm deep, and none lies on the south edge. The pixel and
vector pins sit above the SRAM band, which ends 46.16 um above the south edge. The clock positions are
pin centres.

======== ====== ============================================================== ============================
Edge     Layer  Pins                                                           Span along the edge (um)
======== ====== ============================================================== ============================
West     M4     ``s_axis_pix_tvalid``, ``_tdata[63:0]``, ``_tuser[1:0]``,      y 68.06 to 78.07
                ``_tlast``, ``_tready`` (69 pins)
East     M4     ``m_axis_vec_tvalid``, ``_tdata[63:0]``, ``_tlast``,           y 79.39 to 131.16
                ``_tready`` (67 pins)
North    M5     ``clk``, above the root of its tree                            x 105.804
North    M5     ``cfg_clk``, above the root of its tree beside the register    x 187.98
                port
North    M5     ``rst_n``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``,             x 157.34 to 210.84
                ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``,
                ``cfg_rdata[31:0]``, ``scan_en`` (x 208.81),
                ``scan_in[15:0]``, ``scan_out[15:0]``
South           none
======== ====== ============================================================== ============================

The two clocks are asynchronous and enter 82.2 um apart. The nearest other pin is ``cfg_wdata[15]`` at
x 195.756 um, 7.8 um from ``cfg_clk``, and no other pin lies within 2 um of either clock pin on M4, M5 or
M6. Up to release 1.2.1 both clocks entered on neighbouring M5 tracks at x 140.94 and 141.04 um, 0.096 um
apart. The trial top holds the abstract to this separation (Trial top).

Input transition budgets
------------------------

The block's constraints drive every input with ``BUFx2_ASAP7_75t_R``, the driver that the specification
names, through the top's own wire, which they model as a load on the input: 7 fF on each data, scan and
reset input and 3 fF on each clock pin. The transition that this gives at a pin is the pin's budget, and
at SS every data pin has at least 40 ps on both edges. Each input's ``max_transition`` in the Liberty
models is its budget at that corner, the smaller of its two edges (the rising edge on a clock pin), or
the Liberty limit of its loads where that is lower. The models hold for any edge from a step up to the
budget, so a top must drive each pin within its budget at both corners.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Inputs
     - SS
     - FF
   * - Data (pixel stream, ``m_axis_vec_tready``, register port)
     - 47.0 to 59.2 ps
     - 23.1 to 29.2 ps
   * - Scan (``scan_en``, ``scan_in``)
     - 47.2 to 51.1 ps
     - 23.2 to 25.4 ps
   * - Reset (``rst_n``, ``cfg_rst_n``)
     - 47.9 ps (``rst_n``), 47.7 ps (``cfg_rst_n``)
     - 23.6 ps (``rst_n``), 23.4 ps (``cfg_rst_n``)
   * - Clock (``clk``, ``cfg_clk``)
     - 45.8 ps (``clk``), 48.5 ps (``cfg_clk``)
     - 21.1 ps (``clk``), 22.2 ps (``cfg_clk``)

In release 1.3 the ``clk`` pin's budget was 103.2 ps at SS, because its net ran 45.6 um to the tree; the
``BUFx24`` under the pin now is its only load. Up to release 1.2.1 the constraints put the driver at the
pin with no wire, which gave the data inputs of release 1.1 only 11.3 to 22.9 ps at SS and 5.3 to 11.4 ps
at FF (run 019).

Supply pins
-----------

``VDD`` and ``VSS`` are the block's mesh on M8 and M9, and no signal pin uses either layer. In the LEF of
run 016 every strap is 1.6 um wide, and each net repeats every 21.6 um. Releases 1.3 to 1.3.2 build their
grid with the same power grid stage at the same outline, and from release 1.3.1 the SRAM grid reaches 0.1 um
further north, to the first row's rail.

======= ========================= ================================================ ====================
Net     Layer and direction       Centre lines (um, from the block origin)          Extent (um)
======= ========================= ================================================ ====================
``VDD`` M9, vertical, 10 straps   x = 8.16 + 21.6 k, k = 0 to 9                    y 2.151 to 131.499
``VSS`` M9, vertical, 10 straps   x = 6.16 + 21.6 k, k = 0 to 9                    y 2.151 to 131.499
``VDD`` M8, horizontal, 6 straps  y = 8.16 + 21.6 k, k = 0 to 5                    x 2.16 to 209.52
``VSS`` M8, horizontal, 6 straps  y = 6.16 + 21.6 k, k = 0 to 5                    x 2.16 to 209.52
======= ========================= ================================================ ====================

A top meets the block on M9. The block is placed so that the top's M9 straps of each net fall on the
block's M9 pins (the same 21.6 um pitch and 1.6 um width), and the top's straps run over the pins, so
that the block's mesh continues its own. The abstract leaves M9 open along each pin from the south edge
to the north edge. The top's M8 straps stop at the block's edge, because the block owns M8 inside its
outline. The trial top below builds this connection and checks that every M9 pin lies under a top strap
of its net. It checks the geometry only, not the top's own drop.

Static drop
-----------

The specification allows a static drop of 2% per rail. In a hierarchy the drops of the levels add, so
that figure is shared between the block and the levels above it.

================================ ================ ================
Figure (run 032)                 ``VDD``           ``VSS``
================================ ================ ================
Block's own worst drop           6.9 mV, 0.98%    6.5 mV, 0.94%
Left for the levels above        7.1 mV, 1.02%    7.5 mV, 1.06%
================================ ================ ================

The block's drop was measured by the sign-off command at 0.7 V and 70.8 mW in total, of which 48.0 mW
(about 6.0 mW for each SRAM) is in the SRAMs, and with every M9 pin of the net taken as an ideal source
along its whole length. The worst ``VDD`` point is bank 7's SRAM supply pin. Up to release 1.3 it lay on
the first row above the SRAM band (11.7 mV in release 1.3), whose rail had no via stack over the SRAM
pairs; from release 1.3.1 the SRAM grid's straps reach that rail. The top must therefore hold its own drop
to the block's M9 pins within the share that is left, which is the smaller on ``VDD``. Because the SRAM
current comes from the typical-only SRAM model, both drops are estimates.

Reading the views
-----------------

Each corner has a maximum and a minimum model of the same cell, which OpenSTA and OpenROAD read as a
pair. The maximum model times setup and the minimum model hold:

.. code-block:: tcl

   read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
   read_lef views/dargaville_me.lef
   define_corners ss ff
   read_liberty -corner ss -max views/dargaville_me_SS.lib
   read_liberty -corner ss -min views/dargaville_me_SS_min.lib
   read_liberty -corner ff -max views/dargaville_me_FF.lib
   read_liberty -corner ff -min views/dargaville_me_FF_min.lib

With one corner loaded, ``-corner`` is left out. The two models of a corner differ only in their
clock-to-output tables. The models carry the block's clock insertion in every arc, so the top propagates
its clocks. With ideal clocks OpenSTA takes the models' clock tree path off the block's arcs, as if the
top's tree had already balanced it.

The models are written for these conditions:

- The clock-to-output tables carry no derate, so the top applies its own 5% OCV derate to them. The setup
  and hold constraints already carry the block's 5% derate, so the top derates no check of the block (no
  ``set_timing_derate -cell_check`` on it). Clock uncertainty is the top's.
- Each input's ``max_transition`` is its transition budget (Input transition budgets), so the top's
  design-rule checks hold every pin to the edges that the models cover. The driving cell's own delay is
  the top's to time.
- Within the budgets the pair of models bounds the block for every edge. A faster edge moves registers or
  data earlier, so the hold constraints and the latest clock-to-output are timed with the clocks at their
  budget and the data inputs at a step, and the setup constraints and the earliest clock-to-output the
  other way round.
- A driver in the top sees each block pin as one lumped capacitance, the ``capacitance`` of the pin,
  where the block's own timing sees part of it behind the wire from the pin to its first cell. The clock
  pins have the longest such wires, from the north edge to the first buffers inside. In the development
  of run 016, a ``BUFx2`` driving the ``clk`` pin through the lumped load put the block's registers about
  10 ps later at SS than the block's own timing did, so the top should drive each clock pin from a buffer
  next to it. From release 1.3.1 a ``BUFx24`` stands 2.8 um from the ``clk`` pin and is the only load of
  its net, so the lumped load is the buffer's input and a few microns of wire. In release 1.3 the net ran
  45.6 um to two buffers of the tree, and their inputs saw 95 to 104 ps of rising transition at SS.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Clock
     - Corner
     - Model tree path (ps), min to max, rising
     - Midpoint (ps)
   * - ``clk``
     - SS
     - 303.4 to 359.1
     - 331.3
   * - ``clk``
     - FF
     - 186.5 to 227.8
     - 207.2
   * - ``cfg_clk``
     - SS
     - 64.7 to 71.3
     - 68.0
   * - ``cfg_clk``
     - FF
     - 38.1 to 43.2
     - 40.6

The figures are the models' own, without derate, and each clock's transition is its budget (Input
transition budgets). The top's tree must reach the block's ``clk`` pin earlier than its own registers by
about the block's mean register arrival, for which the midpoint of the tree path stands in the trial top
below. The SRAM clock pins load the register tree, and their capacitance comes from the typical-only SRAM
model.

Three clock figures of the block measure different things, and each report says which:

- ``make report-targets`` takes ``report_clock_latency`` with the 5% derate over the register and SRAM
  clock pins: the earliest early arrival and the latest late arrival (303.9 to 397.3 ps at SS in run 032),
  so its spread of 93.4 ps holds both the spread of the tree and the derate between early and late.
- ``make clock-report`` takes the late arrival with the 5% derate at every register and SRAM clock pin,
  clock gates and spare registers left out (351.8 to 397.3 ps at SS in run 032, 45.5 ps apart).
- The sign-off command gives the mean ``clk`` latency, midway between early and late at each register as
  ``mean_clock_arrival`` defines it (348.9 ps at SS in run 032), and a skew of its own (38.7 ps).

All three include the constraints' ``BUFx2`` on the ``clk`` port, which the models leave to the top.

Pin limits, area and leakage
----------------------------

The constraints set no transition or capacitance limit of their own. An input's ``max_transition`` is
its transition budget (Input transition budgets) where that is below the 320 ps that its port buffer
allows, which it is on every input that has a load. ``cfg_wdata[31:16]`` is not read and has no limit.
Every output is driven by a buffer whose ``max_capacitance`` is 92.16 fF, and the model's limit is that
less the net inside the block. Outputs that are tied to a constant have no limit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - SS
     - FF
   * - ``max_capacitance``, outputs
     - 88.91 to 91.97 fF
     - 88.91 to 91.97 fF
   * - ``area``
     - 28,291.0 um2
     - 28,291.0 um2
   * - ``cell_leakage_power``
     - 1.91 mW
     - 1.09 mW

The area is the die, the block's footprint. The leakage is the whole block's at the corner, spares
included, with the typical-only SRAM model read at both, so the SRAM part is an estimate.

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

Every input is driven by ``BUFx2_ASAP7_75t_R`` through 7 fF of wire, or 3 fF on a clock pin (Input
transition budgets). Stream outputs see 5 fF, and the register port and scan outputs 10 fF (5 fF on the
register port in the shift mode). The minimum input and output delays are 0,
with 8 ps of hold uncertainty, 28 ps of setup uncertainty and 5% derate.

The models give the block's side of these budgets, counted from the clock edge at the block's clock pin
with the insertion included. The worst figures of each port group follow, from the models at their
stated conditions. A negative setup time means that the data may arrive after the clock edge at
the pin.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Inputs
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``s_axis_pix_tdata``
     - -96.4 ps
     - 270.7 ps
     - -96.8 ps
     - 182.9 ps
   * - ``s_axis_pix_tuser``
     - 47.2 ps
     - 241.9 ps
     - -4.6 ps
     - 173.6 ps
   * - ``s_axis_pix_tvalid``
     - -55.0 ps
     - 243.4 ps
     - -59.3 ps
     - 174.3 ps
   * - ``s_axis_pix_tlast``
     - 20.1 ps
     - 251.4 ps
     - -17.9 ps
     - 176.6 ps
   * - ``m_axis_vec_tready``
     - 144.7 ps
     - 217.8 ps
     - 74.1 ps
     - 163.5 ps
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata[15:0]`` (to ``cfg_clk``)
     - 463.4 ps
     - 22.8 ps
     - 235.2 ps
     - 19.9 ps

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Outputs, at 5 fF (stream) or 10 fF (port)
     - Latest SS
     - Earliest SS
     - Latest FF
     - Earliest FF
   * - ``s_axis_pix_tready``
     - 650.2 ps
     - 466.3 ps
     - 404.8 ps
     - 278.4 ps
   * - ``m_axis_vec_tvalid``
     - 591.7 ps
     - 486.0 ps
     - 346.3 ps
     - 292.7 ps
   * - ``m_axis_vec_tdata[54:0]``
     - 530.3 ps
     - 425.7 ps
     - 308.5 ps
     - 262.3 ps
   * - ``m_axis_vec_tlast``
     - 494.2 ps
     - 462.8 ps
     - 296.8 ps
     - 281.6 ps
   * - ``cfg_ack`` (from ``cfg_clk``)
     - 291.0 ps
     - 196.9 ps
     - 147.6 ps
     - 107.0 ps
   * - ``cfg_rdata`` (from ``cfg_clk``)
     - 229.1 ps
     - 170.3 ps
     - 119.5 ps
     - 95.5 ps

The latest clock-to-output is the maximum model's and the earliest the minimum model's, both without
derate. ``cfg_wdata[31:16]``, the constant bits of ``cfg_rdata`` (16, 19 to 23 and 25 to 31) and
``m_axis_vec_tdata[63:55]`` have no arc. ``cfg_rdata[24]`` carries the revision and has an arc.

Trial top
---------

``make trial-top`` builds the smallest top that uses the block as the integration's first placement
would, from the committed LEF and Liberty pairs alone. The top's die is 216.48 x 145.746 um with the
block placed as a fixed macro 2.4 um from the west and east edges and 6.048 um from the south and north
edges, on the M4 and M5 track grids. Each of the block's 248 signal pins has a top port of the same name
on the die edge facing it, on the same layer and track. The top's grid has M9 straps of both nets over
the block's M9 pins from die edge to die edge, and two M8 straps of each net in the south and north
margins, joined to the M9 straps by via arrays. The top's signal nets are routed on M2 to M7 and
extracted.

The top is then timed at SS and at FF, one corner a session, with the port budgets of the functional
constraints moved to its ports (``tests/cases/trial_top.sdc``): the same clocks, uncertainty, derates,
case analysis, loads and exceptions, with the budgets counted from the clock edge at the clock port plus
the models' mean insertion, midway along their clock tree path. Every input arrives with an edge 10%
under the ``max_transition`` of its pin and no driver, which leaves room for the top's own wire to the
pin, and an unread input at its budget. The block's own flat timing is taken under the same file, with
the final database and its SPEF, once at the trial's edges and once at the models' own edges, and the
worst setup and hold slack of each of the 173 ports with a clocked budget is compared, 346 figures a
corner.

The trial also holds the abstract's clock pins to the specification's separation. ``clk`` and
``cfg_clk`` must be at least 10 um apart, and no other pin may lie within 2 um of either on its layer or
the routing layers above and below.

The allowed differences are derived, not fitted. The models' arcs do not change with the edge at a pin,
so the top without its own wires must give the block's slack at the models' edges. Only the outputs
differ by construction: the models add the outside load through the driver's table, where the block
sees it behind the wire from the driver to the pin, so a figure may differ by that wire's resistance at
the M2 rate (46.2 ohm/um, the highest of the signal layers) times the load. 0.1 ps covers rounding and
table interpolation. Against the block at the trial's own edges the top may only be more pessimistic,
within the same tolerance. A figure outside either bound fails the check, as does any figure that one
side has and the other lacks.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Trial top
     - SS
     - FF
   * - Abstract
     - outline as frozen, 248 pins on their edges and layers, supply on M8 and M9
     - same
   * - Clock pins
     - 82.15 um apart, no other pin within 2 um on M4 to M6
     - same
   * - Grid
     - 20 M9 pins under a top strap of their net, 20 via arrays a net
     - same
   * - Routing of the top's 248 signal nets
     - 0 violations, none unrouted
     - same
   * - Inputs, top minus block at the models' edges
     - 0.00 ps
     - 0.00 ps
   * - Outputs, top minus block at the models' edges
     - -2.13 to +3.07 ps (up to 18.16 ps allowed)
     - -1.96 to +2.43 ps
   * - Block at the trial's edges minus top, least
     - -1.98 ps (output setup, allowed -18.16 ps), +11.36 ps (output hold), +11.38 ps (input hold),
       +12.75 ps (input setup)
     - -2.03 ps (output setup, allowed -18.16 ps), +4.37 ps (output hold), +4.46 ps (input hold),
       +4.73 ps (input setup)
   * - Figures within their bounds
     - 346 of 346
     - 346 of 346
   * - The top's own routed wires, largest effect
     - 3.39 ps
     - 2.27 ps
   * - Routed top, worst setup / hold slack
     - +62.26 ps / +37.38 ps
     - +256.93 ps / +12.85 ps
   * - Pin limits in the routed top
     - 0 transition, 0 capacitance violations
     - same

At the models' own edges the inputs match the block to the rounding (0.01 ps), and the outputs to within
3.07 ps, inside the output wire's allowance. At the trial's edges every input setup and output hold
figure is at least 11.3 ps more pessimistic than the block's at SS (4.3 ps at FF), the price of bounding
every edge down to a step, and every input hold figure at least 11.3 ps (4.4 ps). The output setup
figures come up to 1.98 ps on the optimistic side of the block at SS and 2.03 ps at FF, both on
``cfg_rdata[24]``, inside the allowance.

The check fails when a view is wrong. In run 016, with the maximum model read as the minimum one
(``FAULT=min_as_max``), all 77 output hold figures at each corner left their bounds, up to 142.7 ps
optimistic at SS and 96.8 ps at FF (``s_axis_pix_tready``), and with an obstruction over the pin of
``s_axis_pix_tvalid`` (``FAULT=hidden_pin``) detailed routing stopped with DRT-0073, no access point. Run
024 planted both again on release 1.2.1's views, and each made the check fail. A third fault moves
``cfg_clk`` onto the M5 track beside ``clk`` (``FAULT=clock_neighbours``), which the clock pin separation
must fail. On release 1.3.2's views each fault made the check fail on its own item (run 032). With
``min_as_max`` the output hold figures moved by +20.6 to +172.9 ps at SS, every one outside its bound of
18.16 ps, and by +8.1 to +117.0 ps at FF (``s_axis_pix_tready`` the most). With ``hidden_pin`` detailed
routing stopped with DRT-0073, and with ``clock_neighbours`` the clock pins stood 0.072 um apart and
failed both the separation and the neighbour item.

The trial does not stand in for the integration. It has no floorplan around the block, no cells and no
clock tree of its own, and its grid was checked for connection only, so the top's own drop, the balance
of its tree against the block and its drivers' placement are still the integration's. Neither a DRC nor an LVS
run was made on the top, and the block's GDS was not merged into it.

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
enable of every clock gate. The SRAMs, the four reset synchronizer flops and the spare registers (Spare
cells) are not in the chains.

The chains are stitched after placement. Once the clock tree is built, the ``clk`` flops of all chains
are ordered again by the clock leaf that drives them (a leaf buffer or a clock gate clone) and cut into
the stitched lengths, so that neighbours on a chain share a clock edge, and the ports and lengths stay as
stitched. Chain 15 is ordered in two parts, its ``cfg_clk`` flops ahead of the lockup latch and its
``clk`` flops behind it, so it changes clock only at the latch. The order cuts the leaf changes along the
chains from 12,455 to 1,177.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Chains
     - Content (clock tree stage)
     - Flops
   * - 0 to 10
     - ``clk`` flops
     - 804 each
   * - 11 to 14
     - ``clk`` flops
     - 803 each
   * - 15
     - 65 ``cfg_clk`` flops, a ``DLLx1`` lockup latch, 738 ``clk`` flops
     - 803

The lockup latch is clocked by ``cfg_clk`` and is transparent while it is low, so the first ``clk`` flop
behind it takes the bit that the last ``cfg_clk`` flop held before the edge, whatever the skew between
the two trees. ``SDFH`` flops have only an inverted output, so every flop inverts the shifted bit, and a
chain with an odd number of flops (chains 11 to 15) delivers its bits inverted at ``scan_out``.

``scan_en`` has a budget of 30% of the shift period, 3,000 ps, from the tester side. The shift
constraints time it as an input with that budget, so its tree to the scan flops and clock gates is
checked at sign-off, where run 032 gave the shift mode +495.1 ps of setup slack at SS. The port drives
one buffer beside the pin and nothing else, and that buffer drives four ``BUFx24`` beside it, one for each
quarter of the scan enable pins in x. The models are written in
the functional mode, where ``scan_en`` is held at 0, so they carry no arc for it.

Halos and keep-outs
-------------------

The abstract obstructs M1 to M9 over the whole outline, less an opening around each pin at the spacing
that the layer asks next to wide metal: 72 nm around each signal pin on M4 and M5 and out to its edge,
and 1 um along each supply strap on M8 and M9 to both edges, where the block has no other metal on those
layers. The top therefore places no cell and routes no wire inside the outline, and meets the block
only at its pins. Inside, the core is inset 2.16 um from the die on every side. The eight SRAMs stand
along the south core edge with a 2 um halo to the rows, and the band up to 46.16 um above the south die
edge, with the four channels between the SRAM pairs, holds no rows (``flow/floorplan.tcl``).

Spare cells
-----------

The block holds 39 islands of spare cells over its standard-cell rows for the top's own functional ECOs
on the block's database. Every point of the rows lies within 20 um (Manhattan) of an island's nearest
edge, the specification's limit. The islands are placed with fixed placement before the logic is
legalized, and no repair of the block changes them. ``make spare-report`` lists them, with the largest
distance from any point of the logic to its nearest island (17.66 um on release 1.3.2's final database).

Each island fills two rows over about 4.9 um with 21 LVT cells (``_ASAP7_75t_L``). Its instances are
named ``spare_<n>_<role>_<k>``, with n the island index from 0, the role below and k the copy from 0,
and its tie cells ``spare_<n>_tie_low`` and ``spare_<n>_tie_high`` (for example ``spare_12_ao22_0``).

======== ============= ======
Role     Cell          Copies
======== ============= ======
dff      ``DFFHQNx1``  2
inv      ``INVx1``     2
buf      ``BUFx2``     1
nand2    ``NAND2x1``   1
nand3    ``NAND3x1``   1
and2     ``AND2x2``    1
nor2     ``NOR2x1``    1
or2      ``OR2x2``     1
aoi21    ``AOI21x1``   1
oai21    ``OAI21x1``   1
aoi22    ``AOI22x1``   1
ao21     ``AO21x1``    1
oa21     ``OA21x2``    1
ao22     ``AO22x1``    1
xor2     ``XOR2x1``    1
xnor2    ``XNOR2x1``   1
maj      ``MAJx2``     1
tie_low  ``TIELOx1``   1
tie_high ``TIEHIx1``   1
======== ============= ======

The kit has no multiplexer cell. An ``AO22`` with an inverter makes a 2:1 multiplexer.

The tie cells of island n drive the nets ``spare_<n>_low`` and ``spare_<n>_high``. The inputs of the
inverters and the buffer are on the high net, and every other input, the registers' D and CLK included,
is on the low net. Every output is open. All spares but the registers, and both tie nets, are marked
dont_touch in the block's database, so that no repair of the block changes them.

A spare register is a plain ``DFFHQNx1`` (inverted output QN) with no scan twin, and it is no sink of
the block's clock tree while its clock is tied. To clock one, a fix takes its CLK pin off the low tie net
and joins it to the leaf clock net of the nearest register in the same clock domain and under the same
clock gate, and drives its D from the fix's logic. The tree is not rebuilt, so the fix times the register
at that leaf's arrival. The register stays outside the scan chains, and the fix must state so.

.. list-table:: Island centres
   :header-rows: 1
   :widths: 20 40 40

   * - Index
     - Centre x (um)
     - Centre y (um)
   * - 0
     - 4.70
     - 46.44
   * - 1
     - 40.55
     - 46.44
   * - 2
     - 74.57
     - 46.44
   * - 3
     - 112.59
     - 46.44
   * - 4
     - 148.55
     - 46.44
   * - 5
     - 184.57
     - 46.44
   * - 6
     - 206.98
     - 46.44
   * - 7
     - 22.57
     - 64.26
   * - 8
     - 58.59
     - 64.26
   * - 9
     - 94.55
     - 64.26
   * - 10
     - 130.57
     - 64.26
   * - 11
     - 166.59
     - 64.26
   * - 12
     - 204.28
     - 64.26
   * - 13
     - 4.70
     - 82.35
   * - 14
     - 40.55
     - 82.35
   * - 15
     - 74.57
     - 82.35
   * - 16
     - 112.59
     - 82.35
   * - 17
     - 148.55
     - 82.35
   * - 18
     - 184.57
     - 82.35
   * - 19
     - 206.98
     - 82.35
   * - 20
     - 22.57
     - 100.44
   * - 21
     - 58.59
     - 100.44
   * - 22
     - 94.55
     - 100.44
   * - 23
     - 130.57
     - 100.44
   * - 24
     - 166.59
     - 100.44
   * - 25
     - 204.28
     - 100.44
   * - 26
     - 4.70
     - 118.26
   * - 27
     - 40.55
     - 118.26
   * - 28
     - 74.57
     - 118.26
   * - 29
     - 112.59
     - 118.26
   * - 30
     - 148.55
     - 118.26
   * - 31
     - 184.57
     - 118.26
   * - 32
     - 206.98
     - 118.26
   * - 33
     - 22.57
     - 131.22
   * - 34
     - 58.59
     - 131.22
   * - 35
     - 94.55
     - 131.22
   * - 36
     - 130.57
     - 131.22
   * - 37
     - 166.59
     - 131.22
   * - 38
     - 204.28
     - 131.22
