.. ==============================================================
.. r14_top_rebuilt.rst  top rebuilt on the present flow, netlist checks
.. ==============================================================

r14 Top rebuilt on the present flow
===================================

The sign-off checks of r12 that read the top's final netlist could not read
it, as below, because the trunk's buffers and their nets had one name each.

::

    ERROR: Cannot add cell `\clock_trunk_0_0' because a signal with the
    same name was already created

The trunk's nets were renamed, the top's scan port lists were written out
as plain settings, and the top was built again from its floorplan on the
partition of r12, at commit bf38df1. Its final figures equal those of r12:
101,142 cells, setup met, hold +27.3 ps at SS and +10.6 ps at FF in
``func``, clk_core leaves 523.3 to 608.4 ps and the partitions' pins at
406.6 ps, with no router violation.

The sign-off command was then run with ``--only rtl,structure,crossings,
equiv`` on this top. The results follow.

==========  ======  ========================================================
Check       Items   Result
==========  ======  ========================================================
rtl         5 of 6  16 of 9,328 partition inputs differ, the partitions'
                    ``scan_in`` pins
equiv       5 of 6  the same 16 inputs
structure   6 of 7  17 scan lockup latches not listed
crossings   4 of 6  the channel resets end at a partition pin, where the
                    synchroniser scheme wants a flip-flop, and have no
                    entry for shift
==========  ======  ========================================================

The RTL ties each partition's ``scan_in`` pins to the block's ``scan_in``
ports, and the stitched netlist feeds them from the top's own chain
segments; with ``scan_en`` held at 0 they carry no function, but the
checks compare a partition's pins as the inputs of a black box. The lockup
latches are now listed in the top's configuration. The other items stand in
``signoff/pending``. The rest of the top's checks were not run on this
database.

The channel resets were then listed under the scheme ``other``, limited to
the partitions' ``rst_ch_n`` pins, with one entry for ``func`` and one for
``shift``, since the synchronizer that the synchroniser and reset schemes
look for stands inside the partition, whose own crossings check passes (run
r12). The crossings check alone was run again on this top's final DEF, with
the partition's views of r12, and passed all 7 items, the 16 channel reset
crossings listed as not verified. Two other forms of the entry were tried
on the same DEF and failed, as listed below.

===========================================  ===================================
Trial entry                                  Result
===========================================  ===================================
scheme ``reset`` in ``func``                 ``rst_ch_n[0]`` reaches
                                             ``u_chan_0.rst_ch_n``, which is no
                                             flip-flop, and 7 more, FAIL
``to`` narrowed to ``u_chan_0.rst_ch_n``     7 crossings with no entry, FAIL
===========================================  ===================================
