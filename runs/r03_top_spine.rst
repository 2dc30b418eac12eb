.. ==============================================================
.. r03_top_spine.rst  top timing closed at placement
.. ==============================================================

r03 Top timing closed at placement
==================================

Run r02 left the top 94 ps short on paths that leave one register and reach
all eight partitions over about 700 um of the column. The RTL was changed at
those causes and the top placed again on the same partition views.

The changes follow, with the paths they answered.

============================================  ==========================================================
Change                                        Path in r02
============================================  ==========================================================
Dispatch register copy beside each partition  ``u_dispatch.dsp_addr`` to ``u_chan_0``, -94 ps
Write-data register for each partition pair   ``u_wline_buffer.wd_data`` to ``u_chan_0`` and ``_7``
Partition outputs registered at the top       ``u_chan_0`` to ``u_err_mgmt`` and to the return trees
One core reset copy for each response unit    ``rst_core_sync_n`` to ``u_rob.drs_lookup_tag``, -108 ps
Thermometer request counts in the scheduler   ``request_count`` to itself, 14 logic levels
Clock-gated DRS output and dispatch head      ``s2m_drs_ready`` and ``go`` fanout
============================================  ==========================================================

The results before and after follow.

==============================  ==============  ============
Figure                          r02             r03
==============================  ==============  ============
Setup WNS at placement          -93.9 ps        0.0 ps
Setup TNS at placement          -2,597.5 ps     0.0 ps
Failing endpoints               83              0
Placed cells                    64,467          71,279
Synthesized cells, registers    37,155, 11,785  41,106, 14,494
Request latency, read / write   13 / 12         14 / 13 (limit 18)
Read latency of the head read   10              11 (limit 14)
==============================  ==============  ============

The 0.0 ps endpoint is the enable latch of the DRS output clock gate, which
borrows 48 ps from its open phase; every register endpoint has at least
24 ps. The thinnest logic paths left are the dispatch decision through the
tag store (+24 ps) and the NDR queue of the completion unit (+35 ps). The
synthesized top is now further above its estimate of 17,000 cells and the
34,000 planned in its limits, inside the size check's bar of 51,000.
