Run 016: hand-off views with early arcs and limits, and a trial top
===================================================================

Run 016 is ``make views``, ``make views-commit`` and ``make trial-top`` of the commit that adds this record,
on a copy of run 015's build folder, so on the final database, GDS and SPEF of release 1.0 (commit 82cb2fd), at eight
threads. Make redid only the views, because only ``flow/views.tcl`` had changed among their inputs. The
views and the trial's figures below are the ones that the integration notes give.

Faults in the views of release 1.0
----------------------------------

Read as a top would read them, the views of run 015 had these faults:

======================== ============================================================================
Fault                    Case
======================== ============================================================================
No early arcs            One clock-to-output table for each output, the latest. At a receiver of
                         ``s_axis_pix_tready`` a top's hold check saw the data 125 ps later at SS
                         (94 ps at FF) than the block produces it.
No pin limits            No ``max_transition`` on inputs and no ``max_capacitance`` on outputs.
Area                     ``area`` was 16,540.219 um2, the cells; the footprint is 28,291.0 um2.
Abstract                 Obstructions from y = 1.093 um, not the die edge, and over the signal pins
                         and the M8 and M9 supply pins on their own layers.
No leakage               No ``cell_leakage_power``.
Checks without derate    ``write_timing_model`` sets the derates aside. The top derates the delay
                         arcs but not the checks, so the checks lacked the block's own 5%.
Ideal edges              The models were written with no driving cell and no transition at the
                         inputs, so the clocks had a step at the pins. At the closing transition
                         (the constraints' ``BUFx2`` on the ``clk`` port, 145.2 ps at SS) the mean
                         ``clk`` register arrival is 297.8 ps against 274.1 ps with a step (probe,
                         below).
======================== ============================================================================

Fixes
-----

Each corner now has two models, written in one session a corner. The maximum model is
``write_timing_model``'s, and the minimum model (``dargaville_me_SS_min.lib``, read with
``read_liberty -min``) takes the gap between the earliest and the latest arrival at each output off the
latest tables. Every input is timed at its closing transition without the driving cell's delay. Its
``max_transition`` is that closing transition, or the Liberty limit of its loads where that is lower.
Because a faster edge moves registers and data earlier, the hold checks and the latest clock-to-output
are timed with the clocks at their closing transition and the data inputs at a step, and the setup checks
and the earliest clock-to-output the other way round, so the pair bounds the block for every edge that
the limits allow. The checks are timed again with the block's 5% derate and replace the model's. An
output's ``max_capacitance`` is its driver's limit less the net inside the block. ``area`` is the die,
and ``cell_leakage_power`` the block's leakage at the corner.

The abstract's obstructions are written anew: every metal layer over the whole outline, less an opening
at the spacing that the layer asks next to wide metal, 72 nm around each signal pin on M4 and M5 and out
to its edge, and 1 um along each M8 and M9 supply strap to both edges.

Faults met on the way
---------------------

- A first version read two paths before using them. In this OpenSTA a path found by
  ``find_timing_paths`` is valid only until the next search, and the session aborted in
  ``PathExpanded::expand``. Each path is now used before the next search.
- With the openings at the minimum spacing (24 nm), detailed routing in the trial stopped with DRT-0073,
  no access point, on every pin. Large obstructions are wide metal, which needs 72 nm on M4 and M5.
- pdngen stops a core strap short of any macro, 1.04 um outside the block, so no top strap reached the
  block's M9 pins. The trial carries each M9 strap over the block by hand, along the opening.
- ``set_input_delay -reference_pin`` on a top-level port dropped the input delay of some ports (none
  of ``cfg_addr`` had a path). The trial's budgets count from the clock port's edge instead.
- With ``BUFx2`` driving the trial's pins, the top saw each pin's capacitance lumped, where the block sees
  part of it behind the wire to its first cell. On ``clk`` (74.8 um from the pin to the farther of its two
  first cells) that put the block's registers about 10 ps later at SS than the block's own timing
  (input setup +12.3 ps, output hold +12.2 ps, input hold -8.2 ps, output setup -8.7 ps against the
  block), so the trial drives every input with an edge and no driver, as the models are written.

Views
-----

``make views`` wrote the LEF and the four models in three sessions (slow with extraction, fast, shift
constraints), and ``make views-commit`` copied them into ``views/``. ``signoff run --only rebuilt``
compared the five committed files with the rebuilt ones::

    PASS  rebuilt      5 of 5 items passed, 0 s

================================== =============================== ===============================
Figure                             SS                              FF
================================== =============================== ===============================
``area``                           28,291.032 um2 (16,540.219)     28,291.032 um2
``cell_leakage_power``             1.99 mW (none)                  1.10 mW (none)
``max_transition``, clocks         145.2 ps ``clk``, 65.7 ps       65.6 ps ``clk``, 30.5 ps
                                   ``cfg_clk``                     ``cfg_clk``
``max_transition``, data inputs    11.3 to 26.8 ps                 5.3 to 13.7 ps
``max_capacitance``, outputs       88.7 to 92.0 fF                 88.7 to 92.0 fF
Worst hold of ``s_axis_pix_tdata`` 201.6 ps (154.2)                152.1 ps (130.7)
Earliest clock-to-output,          432.0 ps from the minimum       255.4 ps
``s_axis_pix_tready`` at 5 fF      model (none; the block's own
                                   was 434.9)
================================== =============================== ===============================

Figures in parentheses are release 1.0's views. The earliest clock-to-output now lies below the block's
own, because the minimum model assumes a step at the clock pins. The abstract has 836 obstruction
rectangles, full on M1 to M3, M6 and M7, and with openings on M4, M5, M8 and M9.

A probe session beside run 016 (not a committed script) timed the final database without derate or
driving cell: the mean ``clk`` register arrival was 274.1 ps with a step at the pin, as release 1.0's
models were written, and 297.8 ps at the closing transition at SS (177.9 and 184.9 ps at FF). Release
1.0's latest clock-to-output and hold checks were therefore short by about that difference against the
block as closed.

Trial top
---------

``make trial-top`` ran the block's timing at each corner twice (about 3 min), then
the top's layout and its timing at SS and FF (under a minute)::

    PASS size             211.68 x 133.65 um, frozen die 211.68 x 133.65 um
    PASS pins             248 signal pins, 0 off their edge or layer
    PASS supply_layers    VDD and VSS on M8, M9, signals on neither
    PASS grid             20 block M9 pins under a top strap of their net, 0 not
    PASS grid_vias        M8 to M9 via arrays: VDD 20, VSS 20, of 20 a net (two M8 straps crossing ten M9 straps)
    PASS route            250 nets, 248 routed, 0 violations
    input/setup  top minus block at the models' edges +0.00 (cfg_addr[0]) to +0.00 (cfg_addr[0]), tolerance up to 0.10; block at the trial's edges minus top at least +14.48 (cfg_addr[7])
    input/hold   top minus block at the models' edges +0.00 (cfg_addr[0]) to +0.00 (cfg_addr[0]), tolerance up to 0.10; block at the trial's edges minus top at least +4.44 (cfg_we)
    output/setup top minus block at the models' edges +0.24 (m_axis_vec_tdata[42]) to +1.61 (m_axis_vec_tdata[48]), tolerance up to 5.23; block at the trial's edges minus top at least -0.01 (m_axis_vec_tdata[48])
    output/hold  top minus block at the models' edges -1.24 (m_axis_vec_tdata[48]) to -0.20 (m_axis_vec_tdata[7]), tolerance up to 5.23; block at the trial's edges minus top at least +14.40 (cfg_ack)
    PASS timing           344 figures at SS against the block's own timing
    PASS budgets          routed top at SS: worst setup slack 120.62 ps, worst hold slack 43.15 ps
    PASS pin_limits       0 transition and 0 capacitance violations against the models' limits
    PASS timing           344 figures at FF against the block's own timing
    PASS budgets          routed top at FF: worst setup slack 290.89 ps, worst hold slack 10.94 ps
    PASS pin_limits       0 transition and 0 capacitance violations against the models' limits

At FF the outputs came within -1.07 to +1.34 ps of the block at the models' edges, and the least
margin at the trial's edges was -0.90 ps (``cfg_rdata[15]`` setup, allowed -4.86 ps). The top's own
routed wires moved a figure by at most 3.41 ps at SS and 2.30 ps at FF. The integration notes give the
full table and the derivation of each bound.

Each planted fault failed the target (make status 2):

================ ====================================================== ===================================
Fault            Planted                                                Result
================ ====================================================== ===================================
``min_as_max``   the maximum model read as the minimum one              FAIL timing at SS and FF: all 77
                                                                        output hold figures out of bounds,
                                                                        up to 142.7 ps optimistic at SS
                                                                        and 96.8 ps at FF
``hidden_pin``   an M4 obstruction over the pin of                      FAIL route: detailed routing stopped
                 ``s_axis_pix_tvalid``                                  with DRT-0073; the timing sessions
                                                                        then had no top database and failed
================ ====================================================== ===================================

The grid check failed as well while the trial was written, when pdngen stopped the M9 straps short of
the block (0 of 20 pins reached).

Not checked
-----------

The trial has no cells, floorplan or clock tree of its own, and its grid is not fed from bumps, so the
top's own drop and its tree's balance against the block were not tried. No DRC or LVS ran on the top,
and the block's GDS was not merged into it. The netlist, SPEF and mode SDCs of ``make views`` were
written but not read by the trial.
