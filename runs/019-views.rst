Run 019: release 1.1's views, with the pins of release 1.0.1
==============================================================

Run 019 built commit 257a2e2, which places every signal pin from the table of release 1.0.1's abstract,
through ``make views`` on a fresh clone with an empty build folder, from 08:53:00 to 10:00:58 UTC on 25
December 2026 (final database at 09:55:22). It ran beside run 018's sign-off, which was given a lower
priority, so its times are longer than the flow needs alone.

The abstract it wrote equals ``views/dargaville_me.lef`` of release 1.0.1 byte for byte (``cmp``), so
the outline, the pins, the supply pins and the obstructions of release 1.0.1 stand. Its four Liberty
models were committed as release 1.1's views (commit cbaa8b2), which the release run then rebuilt.

The flow's own figures on its extraction, before sign-off:

============================== =========================================
Stage                          Figures
============================== =========================================
Clock tree                     1,186 leaf changes along the chains (12,433 stitched); 957 hold buffers
Shift stage                    802 hold buffers
Global route                   setup repaired from -49.2 ps to met; 230 hold buffers
ECO round, functional mode     setup +28.8 ps before and +30.5 ps after repair, hold +5.0 ps; 11 hold
                               buffers
ECO round, shift mode          setup +548.1 ps, hold +5.0 ps
============================== =========================================

The final netlist holds 2,000 hold buffers. Run 019 was not signed off before the release run started.
Its ``signoff run`` (``-j 4`` at a lower priority, beside the release run) ended at 10:55 and passed 28
checks. It failed ``rebuilt`` (the LEF passed, the four Liberty models were release 1.0.1's in that
clone) and ``record`` (the clone held release 1.0's record and the run did not write a new one). Its
figures: 22.20 mW outside the SRAMs, setup +29.5 ps at SS, hold +5.0 ps at FF, 61,675 standard cells
with 10,514.5 um2. The release run 020 is the same build, and its sign-off is the release's.
