Dargaville-ME interface specification
=====================================

This document gives what is seen at the ports and registers of ``dargaville_me``. The function behind
them is given in the Dargaville-ME specification.

Ports
-----

================================ ===== ===== =========== ====== ===============
Port                             Dir   Width Clock       Edge   Outside budget
================================ ===== ===== =========== ====== ===============
``clk``                          in    1                 north
``cfg_clk``                      in    1                 north
``rst_n``                        in    1     async       north
``cfg_rst_n``                    in    1     async       north
``s_axis_pix_tvalid``            in    1     clk         west   420 ps
``s_axis_pix_tdata``             in    64    clk         west   420 ps
``s_axis_pix_tuser``             in    2     clk         west   420 ps
``s_axis_pix_tlast``             in    1     clk         west   420 ps
``s_axis_pix_tready``            out   1     clk         west   420 ps
``m_axis_vec_tvalid``            out   1     clk         east   375 ps
``m_axis_vec_tdata``             out   64    clk         east   375 ps
``m_axis_vec_tlast``             out   1     clk         east   375 ps
``m_axis_vec_tready``            in    1     clk         east   375 ps
``cfg_req``                      in    1     cfg_clk     north  5 ns
``cfg_we``                       in    1     cfg_clk     north  5 ns
``cfg_addr``                     in    8     cfg_clk     north  5 ns
``cfg_wdata``                    in    32    cfg_clk     north  5 ns
``cfg_ack``                      out   1     cfg_clk     north  5 ns
``cfg_rdata``                    out   32    cfg_clk     north  5 ns
``scan_en``                      in    1     shift       north  30% of period
``scan_in``                      in    16    shift       north  30% of period
``scan_out``                     out   16    shift       north  30% of period
================================ ===== ===== =========== ====== ===============

Every stream port is registered next to its pin. ``s_axis_pix_tready`` and ``m_axis_vec_tvalid`` come
from a flop through a skid buffer and are gated by the ``clk`` reset synchronizer's output. ``cfg_ack`` is
gated by the ``cfg_clk`` reset synchronizer's output. In the RTL the scan inputs are unused and
``scan_out`` is tied low. The chains are stitched after placement.

Pixel stream
------------

The pixel port is an AXI4-Stream sink. A beat is transferred in a cycle in which ``s_axis_pix_tvalid``
and ``s_axis_pix_tready`` are both high. ``s_axis_pix_tdata`` holds eight pixels, pixel i in bits
8i+7 to 8i, the leftmost first. ``tuser[0]`` marks the first beat of a row, ``tuser[1]`` is 1 for a row of
the alternate frame, and ``tlast`` marks the sixteenth beat of a row. The input order, row framing and
the handling of malformed rows are given in the specification's Jobs section.

``s_axis_pix_tready`` is low from reset, after the job's last row, after an abort and in every cycle in
which the domain is in reset, until the next start is captured. While a job runs it is low whenever the
next row has no free slot in the pyramid store or the builder has lost arbitration for a bank. The source
may hold ``tvalid`` with a beat across an abort. It must then flush everything behind that beat before the
next job, and the first row of the next job discards it.

Vector stream
-------------

The vector port is an AXI4-Stream source with one 64-bit beat per tile, in raster order. The word is given
in the specification's Output word section, and ``tlast`` marks the job's last tile. ``m_axis_vec_tvalid``
stays high with the beat unchanged until ``m_axis_vec_tready`` is high. A job ends, and busy falls, in the
cycle after its last beat is transferred. An abort drops ``m_axis_vec_tvalid`` without a transfer, and the
beat is lost.

Register port
-------------

The register port is a four-phase handshake synchronous to ``cfg_clk``.

1. The hub raises ``cfg_req`` with ``cfg_addr``, ``cfg_we`` and, for a write, ``cfg_wdata`` stable, and
   holds them until ``cfg_ack`` is high.
2. The block samples ``cfg_req`` at every rising edge of ``cfg_clk``. At the first edge at which it samples
   ``cfg_req`` high with ``cfg_ack`` low, it performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The hub lowers ``cfg_req``, and the block lowers ``cfg_ack`` at the first edge at which it samples
   ``cfg_req`` low.

Each access is performed exactly once. While ``cfg_rst_n`` holds the register port in reset, ``cfg_ack``
is low and no access is performed. A ``cfg_req`` that is high in the first cycle after the reset ends is
a new access, and is performed in that cycle.

Registers
---------

======= ================ ====== ====== ===========================================================
Address Name             Access Reset  Fields
======= ================ ====== ====== ===========================================================
0x00    ``CONTROL``      W             0 start, 1 clear status
0x04    ``STATUS``       R      0      0 busy, 1 done, 2 input error, 3 refused, 4 engine in reset
0x08    ``FRAME_ROWS``   RW     2      8:0 tile rows in the job, 2 to 256
0x0C    ``SEARCH_RANGE`` RW     0x222  1:0 level 2, 5:4 level 1, 9:8 level 0, each 0 to 2
0x10    ``THRESHOLD``    RW     0      15:0 early-exit SAD
0x14    ``ID``           R             15:0 block code 0x4D45, 23:16 ``LANES`` (6), 31:24 revision (1)
======= ================ ====== ====== ===========================================================

The revision is 1 for the block that gives a tie between equal costs to the candidate nearest the
search's predictor (release 1.2). Releases 1.0 to 1.1 read 0 there and give a tie to the first candidate
in raster order.

Bits not listed read as zero and are ignored on a write. ``CONTROL`` reads as zero. Writes to ``STATUS``
and ``ID`` are ignored. Unmapped addresses read zero and ignore writes.

Status bits
~~~~~~~~~~~

=========================== =================================================================================
Bit                         Meaning
=========================== =================================================================================
busy                        A job runs on ``clk``, or a start is in flight in the crossing. A level. It
                            falls only after done is set, so no read after a job shows both low.
done                        A job has ended since the bit was last cleared. Sticky.
input error                 A malformed row or beat was seen, as listed in the specification. Sticky.
refused                     A start, or a write of a configuration register, was refused. Sticky.
engine in reset             The ``clk`` side is in reset. A level.
=========================== =================================================================================

Writing ``CONTROL`` with bit 1 set clears done, input error and refused. Done, and every input error of a
job, are set at most five ``cfg_clk`` periods after the job ends, and busy falls at most four ``cfg_clk``
periods after done is set.

Refusals
~~~~~~~~

Configuration registers can be written only while the engine is idle. The following are refused: they
change nothing but the refused bit, which they set.

* A write of ``FRAME_ROWS``, ``SEARCH_RANGE`` or ``THRESHOLD`` while busy or while the engine is in reset.
* A write of ``FRAME_ROWS`` with bits 8:0 outside 2 to 256, or of ``SEARCH_RANGE`` with a field of 3.
* A start while busy or while the engine is in reset.
* A start that the ``clk`` side refuses because it is busy (a job already running there).
* A start waiting in the crossing when engine-in-reset reaches the register port.

Requests that meet
~~~~~~~~~~~~~~~~~~

The configuration registers are written only through the port, and the engine works on copies taken
when it accepts a start. The status bits are the only state that both the port and the engine change.
No bit is cleared by a read. A read returns the values held at the start of the cycle in which it is
performed, so an event that arrives in that cycle is seen at the next read.

================================================= ==========================================================
Case                                              Outcome
================================================= ==========================================================
A status bit is set and cleared in the same       The bit ends set.
``cfg_clk`` cycle
``CONTROL`` written with start and clear          The clear acts first, then the start is judged, and a
together                                          refusal of it sets refused again.
A start, or a configuration write, while a        Refused: busy covers the start in flight from the cycle
start is in flight                                after it is written.
A configuration write while the engine takes a    Refused. The configuration stays as it was captured for
start                                             the job.
A start reaches ``clk`` in the cycle a job ends   It is refused: busy falls the cycle after the last vector
                                                  is transferred.
Two done events, or two input error events,       They are merged. The event is sent once more after the
before the first is acknowledged                  first handshake completes, and the sticky bit is set.
An input error and the job's end in one cycle     Both are reported, and their order is free.
A done or input error event meets ``cfg_rst_n``   An event that the engine raises more than one
                                                  ``cfg_clk`` period (10 ns) after the ``cfg_rst_n`` pin
                                                  falls is reported after the reset ends. One raised
                                                  earlier can be cleared with the other status bits, and
                                                  the job then reads as neither busy nor done.
A done or input error event is raised less than   The event can be lost, and the job then reads as
one ``cfg_clk`` period (10 ns) before ``rst_n``   aborted. An event raised earlier is reported.
takes effect
A start is in flight when ``rst_n`` asserts       Dropped and reported refused once engine-in-reset
                                                  arrives. If the ``clk`` side had already accepted it, the
                                                  job is aborted, and refused is set as well when the
                                                  acknowledge had not yet reached the port.
A start meets ``cfg_rst_n``                       A start that ``cfg_ack`` acknowledged before the reset
                                                  takes effect runs its job to the end, on the
                                                  configuration held then. A start first sampled at the
                                                  edge at which the reset takes effect is not performed.
                                                  Its ``cfg_req``, still high in the first cycle after the
                                                  reset ends, is a new access then, and starts one job on
                                                  the register defaults.
A start is accepted and ``cfg_rst_n`` asserts     The job runs to its end. The request seen after the
before the hub has seen ``cfg_ack``               reset ends is a new access, and is refused while the job
                                                  runs.
================================================= ==========================================================

Pyramid store contention
------------------------

The pyramid store has one port for fills and one for the pyramid builder. The search control issues at
most one fill a cycle, either a window row or a tile row, so a window fill and a tile load never meet. The
builder issues at most one request a cycle, a pyramid write or a filter readback, in its own order, so
those two never meet either. Between the two ports the order is fixed.

=============================================== ==========================================================
Case                                            Outcome
=============================================== ==========================================================
A fill and a builder request on one bank        The fill takes the bank. The builder's request is held and
                                                issued again in every following cycle until its bank is
                                                free, and the builder stalls meanwhile.
A fill and a builder request on different banks Both are granted in the same cycle.
A readback of a row and a write of that row     The readback is issued only after every write of the row
                                                has been granted, because a held request blocks the
                                                requests behind it.
A builder stall and the pixel port              The builder's three-entry beat queue fills, and
                                                ``s_axis_pix_tready`` falls. No beat is lost.
=============================================== ==========================================================

Every fill has a fixed latency, so a window or tile row requested in cycle c is in its file at the end of
cycle c+4 whatever the builder requests.

Resets at the ports
-------------------

Each reset pin enters a two-flop synchronizer on its own clock, with synchronous assertion and release,
so a reset takes effect at the second or third edge of its clock after the pin falls and ends at the
second or third edge after the pin rises. Both clocks must run during a reset.

============== ======== ===========================================================================
Reset          Minimum  Effect
============== ======== ===========================================================================
``rst_n``      50 ns    Aborts the job. Both stream handshakes close within three ``clk`` edges of
                        the pin falling and stay closed until the synchronizer releases. Registers
                        keep their values. Engine in reset reads 1 while it lasts.
``cfg_rst_n``  40 ns    Restores the register defaults and clears the status bits. ``cfg_ack``
                        falls within three ``cfg_clk`` edges. A running job finishes.
Both           50 ns    Start the block from any state. Required at power-up and after scan shift.
                        They may be released in either order.
============== ======== ===========================================================================

A transfer completed in the two or three cycles between a pin falling and its reset taking effect is
discarded with the rest of the job. The outcome of a reset that meets a transfer is as follows.

=============================================== ==========================================================
Case                                            Outcome
=============================================== ==========================================================
A pixel beat in the cycle in which ``rst_n``    No transfer: ``s_axis_pix_tready`` is gated by the
takes effect                                    synchronized reset. Beats transferred before it belong to
                                                the aborted job and are discarded.
A vector beat waiting when ``rst_n`` takes      ``m_axis_vec_tvalid`` falls without a transfer, and the
effect                                          beat is lost.
A register access when ``rst_n`` takes effect   The access completes. A start or a configuration write is
                                                refused while engine-in-reset reads 1.
A register access when ``cfg_rst_n`` takes      ``cfg_ack`` falls, and a write in progress is undone by the
effect                                          reset. An access first sampled at the edge at which the
                                                reset takes effect is neither acknowledged nor performed:
                                                a start is dropped before it reaches the crossing. A
                                                ``cfg_req`` still high in the first cycle after the reset
                                                ends is a new access, performed in that cycle.
A pixel or vector transfer during ``cfg_rst_n`` Unaffected.
=============================================== ==========================================================
