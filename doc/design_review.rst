Dargaville-ME design review
===========================

The plan was reviewed before design work by reviews that were given only the requirements and the plan,
each looking for one kind of failure: ordinary operation, limits, errors and mode changes, and budgets.
A second review of the plan later added cases R1 to R4. Every finding below was worked through the plan,
and the specification was changed as stated. The last column names the bench run or the flow run that
covers the case. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - A start still crossing survives ``rst_n``. The ``clk`` side acknowledges, the reset clears the
       acknowledge before ``cfg_clk`` samples it, and the held request looks like a new one after the
       reset, so the aborted job restarts with no input and never ends.
     - serious
     - The ``clk`` side takes a request only after seeing it low since its reset ended. The register port
       drops a waiting request and sets refused when engine-in-reset reaches it. The minimum ``rst_n``
       length covers that path.
     - ``start_sweep``: a start at every ``cfg_clk`` phase and in 1 ns steps across a minimum-length
       ``rst_n``
   * - 2
     - The pixel port stays open between jobs, so the next job's group 0 is stored into the previous job,
       which then waits for rows that never come.
     - serious
     - ``s_axis_pix_tready`` is low from reset, after the job's last row and after an abort, until the
       next start is captured.
     - ``back_to_back``: stream valid before each start
   * - 3
     - With a plain synchronous reset, a stream handshake completes in the first cycle of a reset and
       the beat or vector is lost without notice.
     - serious
     - The reset synchronizer output gates ``s_axis_pix_tready``, ``m_axis_vec_tvalid`` and ``cfg_ack``,
       so no port accepts a transfer while its logic is in reset. Case R2 later moved assertion onto the
       clock as well.
     - ``engine_reset``, ``config_reset``: no handshake after the reset takes effect
   * - 4
     - A malformed row has no defined outcome, so the bench has no expected result and a beat-counting
       builder can hang the job.
     - serious
     - Rows are framed by ``tuser[0]`` and ``tlast`` and placed by count. Short rows are padded, extra
       beats dropped, an early row start opens a new row, the frame bit is only checked, each sets the
       input error bit, and a job always takes exactly 32F rows.
     - ``malformed``
   * - 5
     - Register requests that meet are undefined: set and clear of one bit, a clear that loses a done,
       out-of-range values, and no reset values.
     - minor
     - Set wins over clear, a start is judged after a clear in the same write, out-of-range writes are
       refused, and every register has its reset value.
     - ``registers``
   * - 6
     - The rotator is a 64:1 select, not 8:1, and the estimate lacked about 1,300 cells.
     - minor
     - Word rotate, byte shift and replication in one stage, with the fill latency fixed at four cycles.
     - Placed timing of the rotation path; every bench run depends on the fill latency
   * - 7
     - A filter readback overtakes the write of its own row when the write waits on a bank held by a fill.
     - minor
     - The builder works in order, and a readback never precedes a granted write of its row.
     - ``workload`` and ``random``: bit-exact vectors with fills colliding with pyramid writes
   * - 8
     - A fill burst overruns the input skid buffer while ``tready`` stays high.
     - serious
     - A request that loses arbitration stalls the builder, and the stall reaches ``tready`` through the
       skid buffer.
     - ``workload``: every beat accounted for and the vectors bit-exact
   * - 9
     - SRAM channel rows too short for taps leave most of the band without taps.
     - serious
     - The channels hold no rows. Bank registers and SRAM input buffers sit in the rows above them.
     - ``signoff run --early`` on the placed database in CI (taps pass), and the project's floorplan check
   * - 10
     - No Vt plan, and the one-cycle compressor and window read miss at RVT.
     - serious
     - LVT named first (flops and clock tree), RVT for most logic, SLVT only where timing shows need, as
       the specification's Threshold voltages section gives; compressor split into two stages, row select
       register replicated per column quarter.
     - Placed timing at SS, and the Vt-share report
   * - 11
     - The early drop analysis stops on M8 and M9, which the platform gives no resistance.
     - minor
     - ``set_layer_rc`` for M8 and M9 from the extraction rules before the analysis.
     - Early IR analysis in the power grid stage
   * - R1
     - A beat held by the source across an abort opens row 0 of the next job, so the real row 0 becomes
       row 1, every later row lands one late, and the error carries into every later job.
     - serious
     - Until row 0 closes, beats before a row start are discarded and a row start restarts row 0 without
       advancing the count, with no error. The source must flush everything behind the held beat.
     - ``engine_reset``: held row-start beat across an abort, next job bit-exact
   * - R2
     - Asynchronous reset assertion reaches synchronous reset inputs and gated port outputs at any point
       in a cycle, so a start can capture a half-reset ``FRAME_ROWS`` of 0, and neighbours sample the
       gated handshakes inside their setup windows.
     - serious
     - Both reset synchronizers assert and release on their clock (two flops without a clear). The same
       output drives the synchronous resets and the port gates, and its delay is part of each reset's
       minimum length.
     - ``reset_lengths``, ``start_sweep``; static timing of every reset path as an ordinary synchronous path
   * - R3
     - ``cfg_rst_n`` hides the acknowledge of an accepted start, the hub holds ``cfg_req``, and the
       repeated start waits in the crossing until the job ends and then runs a second job on default
       registers.
     - serious
     - The ``clk`` side refuses a request at once when busy, so no start waits for a job to end. The
       crossing's synchronizers are not reset, so busy is true from the first cycle after the reset.
     - ``config_reset``: start interrupted by ``cfg_rst_n``
   * - R4
     - Done and input error cross as levels, so a clear is undone by an old level or a short error
       pulse of the next job is missed.
     - serious
     - Done and input error cross as events with a request and acknowledge, a further event waits as
       pending, and the sticky bits are set on ``cfg_clk`` from events only.
     - ``back_to_back``: ``CONTROL`` = 3 after a job with an input error

Clock gating of held registers
------------------------------

The clock gating of held registers, the scan order by clock leaf and the SRAM check margin of release
1.1 were reviewed before their RTL by one review that had no part in them and was given only the
requirements and the specification with those sections. It worked each gate through a late or glitching
enable, a load in the cycle the gate opens, scan shift and capture, reset, the ``cfg_clk`` side and the
stale values of registers that loaded every cycle before. Findings G4, G5, G8, G10, G11, G14 and G18 are
cases that it worked and found sound; they are not listed. The specification was changed as stated.
``gate-scramble`` is the project's check that reruns the twelve bench runs with every such register
scrambled after each edge its gate held back.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - A flag in a gated group (``extract_valid``, a done flag) keeps its value through an abort, so the
       next job's search looks finished, or stays unknown after reset.
     - serious
     - ``extract_valid`` stays on the free clock. The gated result group holds only data registers
       (``best_*``, ``done_search_q``, ``done_cost_q``, ``done_row_q``, ``done_column_q``), none with a
       reset; ``done_valid_q`` stays on the free clock with its reset.
     - ``engine_reset``, ``reset_lengths``, ``start_sweep`` and ``gate-scramble``; ``reset-xcheck``
   * - G2
     - Groups named too loosely to check that no flag or reset is gated.
     - minor
     - The specification lists every register of every gate.
     - Reading of the RTL against the list, this release
   * - G3
     - An enable that holds this cycle's bank grant (PB2, PB4) or ``m_axis_vec_tready`` (VO1) reaches a
       gate about 100 ps before the registers, and the port's budget would shrink.
     - moderate
     - The rule is that the load condition implies the enable. PB2 and PB4 leave out their room term and
       VO1 leaves out ``output_free``; the ``if`` inside the gated process still holds the condition.
     - Sign-off timing of both modes, every gate enable included
   * - G6
     - The read register of a bank must open in the cycle the SRAM's data is out, not in the grant
       cycle; the builder's readback also reads it.
     - minor
     - ``read_issued_q`` follows the bank's chip enable register, so it is 1 in the cycle after the SRAM
       sampled its pins. Both readers are named in the specification.
     - ``edges``, ``workload`` and ``gate-scramble`` (read data scrambled while held)
   * - G7
     - The cost store also reads ``capture_q``.
     - minor
     - It loads under ``capture_tag_q.valid``, which follows ``tag_q[6].valid``; the text names it.
     - ``gate-scramble``
   * - G9
     - An enable written as an indexed assignment is unknown after reset in four-state simulation.
     - minor
     - Every enable is a valid flag ANDed with its decode.
     - ``reset-xcheck``: every clock gate's enable sampled after both resets, RTL (81 gates) and
       final netlist (every ICG); FAULT=gate_x fails
   * - G12
     - Reordering chain 15 as a whole can mix ``cfg_clk`` and ``clk`` flops around the lockup latch.
     - moderate
     - Chain 15 is ordered in two parts, ``cfg_clk`` flops ahead of the latch and ``clk`` flops after it.
     - ``scan-shift`` of the final netlist
   * - G13
     - Shift-mode hold repair may buffer the scan input of a synchronizer's second stage, which adds a
       load on the first stage's output.
     - minor
     - Not changed in release 1.1. Release 1.3 keeps every buffer off the first stage's nets (finding S6).
     - ``sync-check`` from release 1.3
   * - G15
     - A check derate that reuses the delays' early 0.90 makes hold times smaller.
     - moderate
     - Setup and hold times are both taken 1.10 times (``-late`` and ``-early``), on the SRAM's cells
       only. The kit's SRAM check values are positive.
     - Run 017's database: FF hold into ``wd_in[36]`` +4.27 ps without, -0.73 ps with the derate;
       sign-off timing of both modes
   * - G16
     - The locked bench sees only the ports, so a reader of a stale value passes when old and new values
       agree, and an enable tied to 1 is the release 1.0 behaviour and survives every test.
     - moderate
     - ``gate-scramble`` fills the held registers with random bits. The implication of each load
       condition by its enable holds by construction (the same expression, or the same less one term)
       and was read, not proved. Mutants that tie an enable to 1 are equivalent.
     - ``gate-scramble`` (12 of 12 runs pass; FAULT=held_queue fails 12 of 12); the mutant report
   * - G17
     - The SRAM leaf buffers now follow other registers, because the read registers next to the SRAMs are
       gated, and the bank-read slack rests on a typical view.
     - minor
     - The leaf rule is unchanged (nearest register clocked through buffers alone). The SRAM's 10%
       derate covers delays and checks.
     - ``clock-report`` (SRAM clocks against their bank registers)

Release 1.3
-----------

The additions of release 1.3 (spare cells, clock pins, input budgets, the ``scan_en`` port buffer, the
synchronizer rule and clock slew at SS) were reviewed against the requirements and the specification
alone, with the reviewer recomputing reach, transitions and hold from the kit's Liberty. Cases S1 to S9
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - An island is 4.9 um wide, not 3.6, so at the west end of the odd lattice rows a point lies 20.4 um
       from the nearest island centre.
     - minor
     - Distance is measured to an island's bounding box, which is within 18 um there. The specification
       gives the width and says so.
     - ``spare-report`` (worst distance)
   * - S2
     - A spare register's clock pin on a tie cell may read as an unclocked register to the constraint
       check.
     - serious
     - Not changed: the clock pin stays tied, as the fix procedure needs. The command's ``constrained``
       check passed on the final database with the 78 tied spare registers.
     - ``signoff run`` (constrained)
   * - S3
     - A fix that uses a spare register adds a flop that the scan chains do not reach.
     - serious
     - Not changed: the spares stay out of the chains, and a metal fix cannot restitch them. The
       specification and the integration notes say that such a fix lists its register for scan.
     - Listed open
   * - S4
     - The views' ``max_transition`` of a data pin is the smaller edge (44 ps at SS), while the driver of
       the constraints makes 58 ps rising into its 7 fF, so a top with that driver and wire breaks the
       limit.
     - serious
     - The budget is the view's ``max_transition``, on both edges. The specification and the integration
       notes say that a ``BUFx2`` has about 5 fF of wire within it.
     - Views of the release run
   * - S5
     - The ``clk`` pin net runs about 42 um to the tree's root, so the root's input sees about 100 ps at
       SS, more than a data pin.
     - minor
     - Not changed. The clock pins' budget is their own transition, given per corner in the integration
       notes; the clock slew limit holds at every register, gate and SRAM clock pin.
     - ``clock-report``; the integration notes
   * - S6
     - With no hold buffer allowed between a synchronizer's stages, any leaf skew over about 17 ps at FF
       breaks hold, and the first tree of release 1.3 put one pair 47 ps apart.
     - serious
     - The clock tree stage moves each second stage onto its first stage's leaf, and ``sync-check``
       requires both on one clock net.
     - ``sync-check``; hold at FF in both modes in ``signoff run``
   * - S7
     - The kit's flops have QN only, so an inverter stands between the stages, and a rule of flops only
       fails a correct database.
     - minor
     - Both nets are marked dont_touch, and the check allows that one inverter.
     - ``sync-check``, which fails on release 1.1 (three hold buffers) and on a planted buffer
   * - S8
     - A full leaf cluster on a ``BUFx8`` makes about 53 ps at SS from the driver alone, so the 48 ps trigger
       catches every full leaf, and each upsizing moves that leaf's latency.
     - minor
     - Kept: the stage upsized 8 leaves, and the tree's skew and the port skew stay within the
       specification's limits.
     - ``clock-report``; ``signoff run`` (clocks)
   * - S9
     - A gate clone that drives clock pins directly gets no upsizing.
     - minor
     - Every gate clone drives its own buffered tree, so no gate drives register pins directly; the clock
       report gives the gated registers' slew.
     - ``clock-report``

