.. ==============================================================
.. r17_partition_pin_cuts.rst  partition cuts shown in its abstract
.. ==============================================================

r17 Partition cuts in the abstract
==================================

The top's DRC in r12 (the kit's deck through the sign-off command) left two
markers of V5.S.1-2-3, which the flow's KLayout deck for ASAP7 states as 33 nm
between V5 cuts, measured Euclidean. The report's lines read as follows.

::

    V5.S.1-2-3 91.704 639.808 91.728 639.84
    V5.S.1-2-3 91.704 334.592 91.728 334.624

Both lie 0.984 to 1.008 um inside the west edge of a partition, at the inner
end of a west pin on M6: ``wd_data[416]`` of ``u_chan_6`` (y 76.480 to
76.512 um in the partition) and ``wd_data[164]`` of ``u_chan_3`` (y 52.352 to
52.384 um). In the partition's routed DEF, each pin's own net drops from the
pin to M5 through a VIA56 whose cut spans x = 0.960 to 0.984 um. The top's
net runs on M6 from 0.972 to 1.020 um, past the pin's end, and drops to M5
through its own VIA56 at 1.020 um (cut 1.008 to 1.032 um), 24 nm from the
partition's cut. The abstract gave the top's router no reason to avoid that
place. The abstract writer puts out the routing layers alone, so the
partition's cuts were missing, and the metal beside the pin's end was open
because the exact strip of 1.5 um showed no partition wire there.

The technology LEF gives V3, V4, V5 and V6 a cut spacing of 0.034 um (the
default of each layer's spacing table) and V1 and V2 0.018 um. The deck asks
33 nm on V4 and V5 (V4.S.1-2-3, V5.S.1-2-3), 45 nm on V6 (V6.S.1-2-3), and 18
nm on V1 to V3 for aligned cuts. The LEF therefore holds the router to the
deck on V3 to V5 once the router sees the partition's cuts. The partition has
no V6, since its wires and straps stop at M6.

Many pins are exposed in the same way. Of the 423 west pins on M6, 279 have
a partition V5 within 33 nm of the pin. For 199 of them the cut sits on the
pin at x = 0.960 to 0.984 um, and for 80 it sits just past the pin's end at
1.008 to 1.032 um, on the pin's own net. Of the 441 west pins on M4, 376 have
a V3 or V4 within 33 nm (319 a V3, 206 a V4). The east edge is alike, with
274 of 276 pins on M6 and 285 of 287 on M4. The top's final DEF in the build
folder (the rebuild of r14 on the partition of r12, with the same vias at both
markers) holds 37 top V5 cuts at 24 nm from a partition V5. They fall in all
eight partitions, all at x = 91.704 to 91.728 um. The sign-off run reported
two of them. Its drc reads only a share of the 10 um windows on a die of this
size (the command's help, section decks), which agrees with that count.

The partition's abstract now carries the partition's own cuts. After the
abstract is written, ``flow/views.tcl`` lists every cut of the routed database
within 1.6 um of the outline, on signal wires and the power grid. That reach
is the exact strip of 1.5 um plus the widest cut spacing. ``flow/abstract.py``
(new option ``--cuts``) adds the list to the obstructions on each cut layer.
A cut inside a pin band is a fault, like any other shape there. The
partition's routing and every stage before the views stay as they were, and
only the views are written again. An obstruction on V4 to V6 over the pins
beyond the band was also considered and rejected. It would not show the 80
cuts past the pins' ends, and the top's cut in both markers also stood past
the end. Keeping the partition's cuts back from the band would mean a
partition re-route and would leave the open strip beside the pins' ends.

The abstract was rebuilt from r12's final database by ``flow/views.tcl`` at
the slow corner, into a build folder of its own. The database was taken from
the r12 build folder, and its hash equals the one in r12's views stamp. The
``.full.lef`` came out byte for byte equal to r12's. The new abstract is
r12's with 28,318 cut rectangles added (20,964 on V1, 2,945 on V2, 2,227 on
V3, 1,449 on V4, 733 on V5). The script's log line reads as follows.

::

    abstract: the block's own cuts added, 20964 on V1, 2945 on V2, 2227 on V3, 1449 on V4, 733 on V5

A separate reading of the DEF found all 6,447 signal-net cuts within that
reach in the list. The other 21,871 are vias of the power grid. The
router's own rule check was run on the routed top with each abstract, without
any routing. The figures before and after follow.

===========================================  ==============  ==============================
Figure                                       r12 abstract    r17 abstract
===========================================  ==============  ==============================
Cut layers in the obstructions               none            V1 to V5, 28,318 cuts
Abstract size                                1,092,155 B     2,210,107 B
Router's check, the two marker nets alone    0 cut spacing   2 on V5 at the markers' boxes,
                                                             2 on V4 (33.9 nm)
Router's check, the whole top DEF            0 cut spacing   239: 37 on V5 at 24.0 nm,
                                                             86 on V4 at 33.9 nm,
                                                             107 on V3 at 30.0 nm,
                                                             9 on V3 at 18.0 nm
Band check, r12 database                     pass            pass
Band check, r04 database                     3,616 shapes    3,616 metal shapes, and
                                                             6,298 with its cuts
New bad input, a V5 cut in the west band     (none)          fails, 1 shape
===========================================  ==============  ==============================

The two V5 items of the marker nets have exactly the boxes of the deck's
markers. Of the 239 items on the whole top, the 37 on V5 break the deck. The
others meet the deck but not the LEF's 34 nm, and the router will hold those
to 34 nm too. The band check of ``flow/abstract.py`` still fails on the input
on which it was first seen to fail. Run r10 reported 3,616 shapes on the
abstract of r04, and the same figure came out here from r04's database
through ``flow/views.tcl``. The new case, ``make check-abstract-bad``, adds
``tests/cases/abstract_cut_in_band.txt`` to r12's abstract and fails on it as
follows.

::

    abstract: shape in the pin band: V5 (0.5, 76.48, 0.524, 76.512)
    PASS check-abstract-bad: the check failed on the bad input

The top was not routed on the new abstract, and its DRC was not run again,
so the markers stay listed in ``signoff/pending``. How the top's router fares
with 239 cuts to move, and what that costs in time, is not known. The
partition's own views were not rebuilt by the flow's make target in this
record, only by the same script at the slow corner.
