Run 005: first pass through the clock tree and routing
=====================================================

RTL of commit 510d27b, flow of commit 42ddabe, eight threads. The run took the placed design through
scan stitching, the clock tree, hold repair in both modes and global routing, then stopped in detailed
routing.

Scan stitching
--------------

The stitching stage put the 12,832 scan flops into 16 chains of 802 flops. Chain 15 holds the 65
``cfg_clk`` flops, the lockup latch and 737 ``clk`` flops. The first attempt stopped because the second
stage of a synchronizer is named after its output net (``u_sync_start_request.sync_out``), not
``stage2_q``; the second stage is now found through the netlist. The structure and crossings checks
passed on the stitched netlist once the crossing, latch, constant-output and unread-input entries were
written::

    PASS  structure    7 of 7 items passed, 22 s
    PASS  crossings    7 of 7 items passed, 49 s

Clock tree and hold margins
---------------------------

The first tree run joined bank 7's clock pin to the leaf of a gated tile-file row clock, because the
search for the nearest leaf took any buffer-driven net. The search now takes only leaves that reach the
``clk`` port through buffers, and bank 7 is clocked from ``clknet_leaf_242_clk_regs``, 13.3 um away.

Hold repair with a 15 ps margin inserted 9,546 buffers in the functional mode and 4,110 more in the
shift mode, where most endpoints had ended within a picosecond of the margin after legalization. With
5 ps in the functional mode and no margin in the shift mode, where only the paths between the two clocks
are new, the counts fell to 4,140 and 1,502.

===================== ================= =================
Figure                margin 15 / 15 ps margin 5 / 0 ps
===================== ================= =================
Hold buffers, func    9,546             4,140
Hold buffers, shift   4,110             1,502
Design area (um2)     16,499            15,915
===================== ================= =================

The ``clk`` tree (LVT ``BUFx12``) reaches the registers between 151 and 364 ps at SS with placement
parasitics, a spread that the hold buffers pay for. The worst shift-mode hold miss before repair was
-210 ps, on ``u_config_crossing.u_sync_event_ack.stage1_q[0]``, a path from a ``cfg_clk`` flop whose
tree is 80 ps long.

Global and detailed routing
---------------------------

Global routing needed 11 extra iterations and ended with no overflow; usage peaked on M3 at 52%. Setup
slack on global-route parasitics was -154 ps before repair and +5 ps after it. One hold endpoint was left
at -4.1 ps (``u_window_file.g_row[16].pixels_q[151]/SI``, RSZ-0064).

Detailed routing was stopped in its second iteration::

    [INFO DRT-0199]   Number of violations = 57460.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    Short                0      1   5221    381   3112     82   1460
    eolKeepOut           0      0  11010      0   4231      0   3429
    [INFO DRT-0267] cpu time = 04:28:44, elapsed time = 00:34:24, memory = 23941.84 (MB)
        Completing 20% with 57460 violations.
        elapsed time = 00:12:00, memory = 26307.99 (MB).

The violations came in steps as the router reached certain regions. Cell area in 5 um bins of the
globally routed design showed why: 61 bins above 80% and the densest at 94%, against a placement target
of 68%. Timing repair, the tree and the hold buffers had been legalized into regions that were already
full. The next run places at a target density of 60%, just above the 58% that the cell area needs, so
that the cells spread evenly over the core and the later buffers find room.
