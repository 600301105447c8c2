Run 006: logic checks on the globally routed netlist
===================================================

``signoff run --only size,equiv,rtl,gatesim,structure,crossings`` was run on the globally routed database
of the second placement (density 60%, flow of commit 899d8ee, RTL of commit 510d27b), with the database
named in a scratch copy of the configuration. These checks read only the netlist, so they were run while
detailed routing went on::

    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  gatesim      24 of 24 items passed, 454 s
    FAIL  rtl          3 of 6 items passed, 504 s
            fail registers: 1553 of 12828 registers' next states differ from the RTL: u_pyramid_builder.sum_q[1][0], ...
            note: 272 registers of the RTL have no partner: u_pyramid_builder.sum_q[7][8], ...
            note: 209 registers of the final netlist have no partner: _98483_, _98484_, ...

The scan insertion, the tree, hold repair and the ECO-free routing left the netlist equal to the
synthesized one, and the bench passes on both netlists from three random starts and from all ones.

The comparison with the RTL fails on names, not on behaviour. Synthesis flattens unpacked register arrays
and cuts them into words of its own: the filter's ``sum_q`` (eight entries of 10 bits) comes out as
``sum_q[0][0..39]`` and ``sum_q[1][0..39]``, and the other arrays that the check lists (``read_data_q`` and
``bank_address_q`` of the store, ``level0_pixels_q`` and ``filter_word_q`` of the builder, the window
file's ``column_select_q``, the search control's snapshots) likewise. The checker then pairs
``sum_q[1][0]`` of the netlist with entry 1 of the RTL, and everything these registers feed is left
unproved (2,055 points). Listing the arrays as moved registers, so that random runs decide them, did not
help: the points that no listed register reaches still had to be proved, and 842 registers stayed
unproved.

The fix is in synthesis: split the arrays and name each flop after its RTL element before mapping. It
changes every stage from synthesis on, so it was not made in this pass, and ``rtl`` stands in
``signoff/pending``.
