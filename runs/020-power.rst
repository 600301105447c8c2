Power of release 1.1 against release 1.0, by class and by unit
===============================================================

Both splits come from ``scripts/power_split.py`` on the sign-off command's per-instance power report
(typical corner, the workload of one job of 48 tiles) and the final netlist of the same run: run 017
(release 1.0.1, commit 5f17328, whose database is release 1.0's byte for byte) and run 020 (release 1.1,
commit dce44ff). The reports as written are ``runs/017-power-split.txt`` and
``runs/020-power-split.txt``. The clock tree is traced from the clock ports and includes the tree's
delay buffers and dummy loads. Logic and hold buffers go to the units of the registers they reach, split
evenly where they reach several; a clock cell's power is split evenly over the registers it clocks. The
SRAMs are left out: the command counts 48.1 mW for them in both releases.

By class, in mW:

================== ========== ======= ========== ======= =========
Class              Cells, 1.0 mW, 1.0 Cells, 1.1 mW, 1.1 Change mW
================== ========== ======= ========== ======= =========
registers          12,832     12.20   12,840     7.75    -4.45
clock tree         1,855      8.41    2,391      7.71    -0.71
logic              46,451     7.40    44,168     6.37    -1.03
hold buffers       8,350      0.77    2,000      0.15    -0.62
clock gates        200        0.18    276        0.23    +0.05
all standard cells 69,688     28.96   61,675     22.20   -6.76
================== ========== ======= ========== ======= =========

By unit, in mW (clock gates are in the totals; they draw 0.23 mW in all):

=================== ============= ===== ======== ===== ========= ===== ======== ===== ========= ====== ======
Unit                Registers 1.0 1.1   Tree 1.0 1.1   Logic 1.0 1.1   Hold 1.0 1.1   Total 1.0 1.1    Change
=================== ============= ===== ======== ===== ========= ===== ======== ===== ========= ====== ======
sad lanes           4.653         4.225 4.536    4.700 5.205     4.834 0.066    0.010 14.593    13.900 -0.693
u_search_control    2.010         0.748 0.949    0.497 0.348     0.176 0.249    0.006 3.555     1.436  -2.119
u_pyramid_builder   1.685         0.536 0.753    0.504 0.499     0.455 0.038    0.031 2.976     1.544  -1.432
u_pyramid_store     1.433         0.725 0.727    0.634 0.482     0.369 0.144    0.083 2.786     1.823  -0.963
u_window_file       0.945         0.793 0.637    0.701 0.283     0.180 0.061    0.006 1.958     1.711  -0.247
u_column_rotator    0.457         0.265 0.224    0.213 0.348     0.232 0.044    0.004 1.073     0.718  -0.355
u_tile_file         0.394         0.301 0.277    0.290 0.214     0.101 0.099    0.005 1.002     0.716  -0.286
u_subpel_fit        0.408         0.009 0.199    0.048 0.009     0.007 0.053    0.001 0.668     0.069  -0.599
u_vector_output     0.139         0.070 0.068    0.066 0.001     0.000 0.008    0.001 0.216     0.138  -0.078
u_config_crossing   0.065         0.066 0.032    0.041 0.001     0.000 0.010    0.000 0.107     0.108  +0.001
u_register_port     0.007         0.007 0.011    0.013 0.000     0.000 0.000    0.000 0.018     0.020  +0.002
ports               0.000         0.000 0.000    0.000 0.006     0.011 0.000    0.000 0.006     0.011  +0.005
reset synchronizers 0.003         0.003 0.002    0.003 0.000     0.000 0.000    0.000 0.005     0.005  +0.000
top                 0.000         0.000 0.000    0.000 0.000     0.000 0.000    0.000 0.000     0.000  +0.000
total               12.199        7.749 8.414    7.709 7.396     6.367 0.771    0.147 28.962    22.199 -6.763
=================== ============= ===== ======== ===== ========= ===== ======== ===== ========= ====== ======

Hold buffers by the endpoint their chain reaches:

==================== =========== ===========
Hold buffer endpoint Release 1.0 Release 1.1
==================== =========== ===========
scan input           7,471       555
ungated register     741         1,001
gated register       7           37
SRAM input           121         397
cfg_clk register     6           2
scan enable          4           8
==================== =========== ===========

What each change saved
----------------------

The six units that received the 39 new gates (search control, pyramid builder, pyramid store, sub-pixel
fit, column rotator, vector output) fell from 11.27 to 5.73 mW, 5.55 mW less, against the
specification's estimate of 3.2 mW on the register figures and 4.6 mW on measured costs. Their
registers alone fell from 6.13 to 2.35 mW. The sub-pixel fit, open 0.3% of the cycles, kept 10% of its
power, while the pyramid store, whose read gates are open 11 to 14% of the cycles, kept 65%. The new
gates and their clones (76 of the 276) and the small trees under them are in the clock tree and gate
classes, which fell 0.71 mW and rose 0.05 mW.

The units that received no gate (the lanes, the window file and the tile file) fell 1.23 mW, in their
registers (0.67 mW), their logic (0.59 mW) and their hold buffers (0.21 mW), while their tree share rose
0.24 mW. Their function and clocks did not change, so this comes from the layout: the chain order by
clock leaf cut the hold buffers on scan inputs from 7,471 to 555 and the wire length from 837,877 to
547,528 um, and each flop's output drives the next flop's scan input through that wire in every cycle
its value changes. The split between the chain order and the placement that follows the new netlist was
not measured.

The SRAM check derate added hold buffers at the SRAM inputs (121 to 397, 0.017 to 0.077 mW by the
endpoint split). The ungated registers took 1,001 hold buffers where release 1.0 had 741.

In all the block draws 22.20 mW outside the SRAMs, 6.76 mW (23%) less than release 1.0 and 3.30 mW
under the goal of 25.5 mW. The power figures are the command's estimate at the typical corner on the
bench's workload, and the SRAMs' share rests on the typical-only model.
