Run 007: first clock tree, and chains ordered by clock net
==========================================================

The placed lane of run 005 went through the clock tree with the flow's own
hooks (``make cts-lane``): clock wires priced on M5, LVT tree buffers, the
SRAM clock pins taken off before the tree and hung on the nearest leaf of
their own clock net after it, and the constraints read again on the built
tree before repair. The repair then met about 5,000 hold endpoints, most of
them scan inputs of the code limits::

    [INFO RSZ-0046] Found 5070 endpoints with hold violations.
    ... | u_code_limits.g_layer[0].g_length[7].entry_offset[2]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The lane has 106 clock gates, and the chains, stitched by location alone,
hopped between gated branches at almost every flop. The tree balances gated
branches only coarsely (setup skew 324 ps, insertion delay up to 538 ps at
the slow corner), so nearly every hop needed hold buffers.

The stitching now keeps the flops of one clock net together inside each
location group, ordered by their mean position along the serpentine. The
chains stay at 457 or 458 flops and the hops between clock nets fall to
about one for each gate that a group contains.

The following table compares the two orders after the tree (slow corner for
setup, fast for hold, functional constraints, propagated clock).

==============================  ==============  ================
Figure                          By location     By clock net
==============================  ==============  ================
Hold endpoints before repair    5,070           1,020
Cells after the tree            53,971          48,049
Utilization                     55.3%           53.2%
Setup WNS / TNS (ps)            -30.0 / -198    -30.3 / -347
Hold WNS / TNS, fast (ps)       -65.8 / -7680   -39.0 / -1779
Tree stage run time             7:16            3:59
Placed WNS / TNS (ps)           -3.2 / -11      -1.4 / -6
==============================  ==============  ================

The placed lane and its views now come from the chains ordered by clock net.

Open: the tree itself. Its setup skew of 310 to 324 ps and insertion delay
over 500 ps leave hold misses on scan hops between ungated leaves (for
example ``spare_24_flop`` to ``spare_2_flop``, 130 ps apart) and push the
utilization past 53% once hold buffers are in. The tree needs its own
structure (a trunk from the south pin, gates placed beside their registers)
before routing.
