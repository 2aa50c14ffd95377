Run limit-1: the limit of 127 unanswered write bursts
=====================================================

The interface allows IDs 0 and 1 at most 127 write bursts outstanding, and
a pass's status word must follow every write response of the pass. The
count ``writes_out`` in the fetch unit was kept but read by nothing: the
record writer (``DRAIN_IDLE``) and the propagate drain (``STATE_IDLE``)
started a burst on a free address register alone. When write responses
lag by about 127 bursts (about 3,400 cycles of response delay in a
propagate pass of 240-block rows, or a response stall of about 760
cycles), the 7-bit count wrapped to 0, and ``quiet`` could end the pass.

Both writers now start a burst only while ``writes_out`` is below 127
(``write_room`` in ``lae_fetch``). The data side still follows the address
register alone, and the drain's address load comes a cycle after its
start, while no other writer can raise the count.

``make bench-write-limit`` (tests/write_limit) runs a propagate pass of
240 x 25 blocks and an estimate pass of 1 x 135 blocks (one record burst a
row), reads answered after 20 cycles, responses 10 cycles after each burst
for 2,000 cycles and then held for 40,000 cycles (44,000 for the
derivative's estimate pass, which reaches the limit later). It fails on an
address taken with 127 unanswered, a status word with any unanswered, or a
pass that never reaches the limit.

======================================  ====================  ==================
Figure                                  Release 1.7 RTL       This release
======================================  ====================  ==================
peak unanswered, propagate              137, assertion fires  127
peak unanswered, estimate               129 (130 at N = 24)   127
unanswered at the estimate's status     123                   0
cycles at the limit, propagate pass     --                    33,946 of 44,963
======================================  ====================  ==================

The release 1.7 RTL was run from a copy of commit e3533e6's ``rtl/``
(``BENCH_RTL``). All three products give 127 on the new RTL. The fault
target lowers the limit to 100 and fails at "write address 012000f740 (ID
1) taken with 100 bursts unanswered". With assertions off, a longer stall
on release 1.7 reached 374 unanswered and a status word with 251
unanswered; that case was not rerun here.
