.. ==============================================================
.. r28_west_pin_eol.rst  partition pins joined to their own wires
.. ==============================================================

r28 End-of-line keep-out at the partitions' west pins
=====================================================

The sign-off routing check of the top failed on 9,161 markers of the kit's
end-of-line keep-out, 3,910 on M4 and 5,251 on M6, all at x = 91.720 um,
which is 1.0 um inside the west edge of a partition and so the inner end
of its west pins. The flow's own router reported no violation on the same
database. The check was run with ``--only routing`` on the top that
``make mrt_top-route`` built from commit 0ce8306 (8 threads), and took
3,785 s on a shared machine. Its lines read as follows.

::

    fail rules/Lef58EolKeepOut/M4: 3910 ... _013431_ and inst:u_chan_2 at 91.720 191.136 um, ...
    fail rules/Lef58EolKeepOut/M6: 5251 ... _013428_ and inst:u_chan_2 at 91.720 221.440 um, ...

The markers fall in all eight partitions, from 1,056 in ``u_chan_7`` to
1,195 in ``u_chan_4``. The other four items of the check passed.

1 Diagnosis
-----------

The technology LEF gives M4 ``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425
0.048 CORNERONLY`` and M6 ``EOLKEEPOUT 0.05 EXTENSION 0.048 0.03225 0.048
CORNERONLY``. An M4 wire is 24 nm wide and an M6 wire 32 nm, both below
the rule's end-of-line width, so the inner end of every pin is an end of
line, and no corner of a shape of another owner may lie within 48 nm ahead
of it and the side extension beside it.

The partition's pins are 1.0 um long. Where the partition's router reached
a pin along the pin's own track, its wire runs on from the pin's inner end
into the block. The abstract writer puts out that wire, pin and all, as one
obstruction (``mrt_chan.full.lef``), and ``flow/abstract.py`` took the pin's
part out of it, so that the rest started exactly where the pin ended
(``mrt_chan.lef``). A pin of ``u_chan_0`` shows the case below (um, in the
partition).

==============================  ===========================================
Shape                           Abstract of 0ce8306
==============================  ===========================================
Pin ``rd_slot[2]``, M4          0.000 2.784 1.000 2.808
Its own wire, full abstract     obstruction 0.000 2.784 1.073 2.808
Its own wire, abstract          obstruction 1.000 2.784 1.073 2.808
==============================  ===========================================

The obstruction's two corners then sit on the corners of the pin's end,
inside its keep-out. Of the 441 west pins on M4 and 423 on M6, 207 and 224
had such an obstruction, and 68 of the east pins too. Every one of the
9,161 markers lies at the end of one of these 431 west pins: 7,021 are
points on the corners and 2,140 run along the obstruction's side within
the 48 nm. No marker involves a shape on another track. In the routed
partition every wire on these tracks belongs to the pin's own net (480
wire segments in ``6_final.def``, none of another net), so the real metal
is one shape and has no end there. Of the continuations, 208 reach the
1.5 um strip that the abstract draws exactly and run on into the block,
and the others end 37 to 469 nm past the pin, at a via.

The two checks differ in which pairs they judge. The pin and the
obstruction are both fixed shapes of the partition. The sign-off check
runs OpenROAD's checker, which flags the pair where a wire of the top lies
on the pin and so joins the pin's end to a routed net. Of the 3,448 west
pins of the eight partitions with such an obstruction, it flagged 3,136 of
the 3,138 that the top reaches with a wire along the pin's track, and 67 of
the 310 that the top reaches only with a via from above. The flow's router
reported 0 on the whole top, so it leaves a block's pin and that block's
own obstruction unjudged. The east pins gave no marker only because the
top's ports lie on them with no wire of the top.

2 Fix
-----

A wire that runs on from a pin along the pin's track is the pin's own net,
so ``flow/abstract.py`` now writes it as a second shape of that pin
instead of an obstruction (commit 19266d6). The pin's end then has no
corner of another owner within its keep-out, and the abstract shows the
metal as it is. The pin's own shape stays first in its port, because the
top's pin placement reads the first shape of each partition pin. The band
check is unchanged, and ``make check-abstract-bad`` still fails on its bad
input (``shape in the pin band: V5 (0.5, 76.48, 0.524, 76.512)``). The
script's log line reads as follows.

::

    abstract: 992 pin shapes taken out of the obstructions, 499 wires along a pin's track joined to the pin, pin bands of 0.8 um open on M1 M2 M3 M4 M5 M6

An obstruction that starts 50 nm past the pin's end was tried as well,
with OpenROAD's checker on the existing top routing in a box around one
partition's west edge. It left 21 markers (17 corner spacing, 3 keep-out,
1 end-of-line spacing) where top wires stand against the real ends, and it
would hide metal from the top's router, so it was not taken. The joined
pins gave no marker in the same box, where the old abstract gave 1,072,
as many as the sign-off run found at that partition.

3 Layout
--------

Both levels were rebuilt with 4 threads in a build folder of their own,
the partition by ``make mrt_chan-route mrt_chan-views`` and the top by
``make mrt_top-route``. The partition's ``6_final.def`` and full abstract
came out byte for byte equal to those of 0ce8306, so its own routing is the
one that passed its sign-off. The top's floorplan, pin placement and the
partition pin shapes that it reads were equal too; from global placement
on the top differs, and its cell count fell from 105,219 to 99,521. Whether
the thread count or the pins' larger boxes changed the placement was not
separated. The figures before and after follow.

==========================================  ===============  ===============
Figure                                      0ce8306          19266d6
==========================================  ===============  ===============
Pins joined to their own wire, per block    0                499
Obstructions abutting a pin end             499              0
Partition router violations                 0                0
Top router violations                       0                0
Top cells, area (um2)                       105,219,         99,521,
                                            81,164.8         80,649.7
Top setup, func SS and FF                   0.0 ps           0.0 ps
Top hold, func SS / FF                      +26.5 / +10.2    +26.2 / +10.2
Sign-off routing, Lef58EolKeepOut/M4        3,910            0
Sign-off routing, Lef58EolKeepOut/M6        5,251            0
Sign-off routing, items passed              4 of 6           5 of 5
Signal wire length (um)                     1.456e+06        1.438e+06
==========================================  ===============  ===============

The timing figures are the flow's own at the final stage. The sign-off
routing check of the new top (``--only routing``, 2,027 s) passed, and so
did its macros check (``--only macros``, 19 of 19 items, 842 s), which
holds the partition's LEF to the one that the layout was made with.

::

    PASS  routing      5 of 5 items passed, 2027 s
    PASS  macros       19 of 19 items passed, 842 s

4 Not run
---------

The top's other sign-off checks, its DRC deck and LVS among them, and the
flat timing and clock checks were not run on this layout. The east pins'
joined wires were not checked with wires of the top on them, which the east
ports will have once the ports leave the partition pins.
