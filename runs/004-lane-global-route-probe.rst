Run 004: global route of the placed lane
========================================

The global placer's congestion estimate for the placed lane stayed high
(overflow 318), so the placed database of run 002 was routed globally on M2
to M6 (``make route-probe-lane``), with the platform's layer adjustment of
0.25, to see whether the derived outline routes. It does, with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              523886        223688           42.70%             0 /  0 /  0
    M3              665926        196370           29.49%             0 /  0 /  0
    M4              530706        141584           26.68%             0 /  0 /  0
    M5              523086         29015            5.55%             0 /  0 /  0
    M6              401031        102042           25.44%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 509417 um

With parasitics from the global routes the functional slack at the slow
corner falls from -4.9 ps to -87.1 ps, and the total from -96 ps to
-16.9 ns. Every one of the 40 worst endpoints is a decode-loop register of
decoder 2 or 3 (``u_decoder.bits`` and ``u_decoder.valid_bits``). The worst
path starts at the layer register (``u_sequencer.layer``), fans out to the
four decoders' limit selection through a tree of BUFx10, and ends in the
window shift multiplexer, whose last gate drives 11.8 fF of wire into the
register.

The following table compares the two estimates.

==========================  ==============  ================
Figure (slow, functional)   Placement RC    Global-route RC
==========================  ==============  ================
Setup WNS                   -4.9 ps         -87.1 ps
Setup TNS                   -96 ps          -16,917 ps
Overflow                    318 (RUDY)      0
==========================  ==============  ================

Open: the repair after placement works on the placement estimate and so
leaves about 80 ps for the tree stage's repair. Decoders 2 and 3 sit in the
central region while their stream buffers lie east of it; whether a
placement region for each decoder beside its buffer shortens the loop was
not tried.
