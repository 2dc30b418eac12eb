.. ==============================================================
.. r07_mutants.rst  mutant survivors answered by the bench
.. ==============================================================

r07 Mutant survivors
====================

The first mutant checks fell short of the bar of 26 caught out of 30 drawn
over all modules: 23 of 30 at the top (run r05's bench) and 24 of 30 at the
partition (run r06). Each survivor was read against the RTL to find what it
changes at the ports, and the bench was given stimulus or a check from the
interface specification where a port shows it. The RTL and the draw were not
changed.

The figures before and after follow.

=========  ==============  ==============  ==============  ==============
Level      All, before     All, after      Control, after  Bar
=========  ==============  ==============  ==============  ==============
mrt_top    23 of 30        27 of 30        17 of 20        26 and 14
mrt_chan   24 of 30        26 of 30        16 of 20        26 and 14
=========  ==============  ==============  ==============  ==============

The checks added were a minimum distance of three clk_ch cycles between
beats to one line, contiguous error-record sequence numbers with records
from three sources in one cycle, stray-response bursts with the error FIFO
full, full queues reset in mid-traffic, a channel reset of channel 0 with all
32 ids held, same-line waits across many ids and every queue entry, and
channel addresses with bits 26 to 30 set. The hazard run grew from 10,175
to 87,355 core cycles, and the twelve runs take 23.9 s together in the
sign-off command's simulator.

Three top survivors change no port: a clock-gate enable stuck at 1 on a
register read only with its valid, a reset value of the grant delay
rewritten before any beat, and the round-robin order among partitions that
do not hold the head slot, which no limit bounds. At the partition, four
survive: two on the slot of a read flushed by a channel reset, which the
bench did not yet make hold id 5 at the reset, and two on the write address
of the queue's wait-id table, which show only for some entries. One control
mutant, on the write buffer's release pointer in a channel reset, survives
and was not analysed.
