=====================================
r02: registered index and load ports
=====================================

1. Change
=========

The index skid buffer no longer bypasses the beat to the FIFO write side.
Every handshake writes the beat into a skid entry, so the port inputs reach
only flops and every acceptance decision starts from registers. The index
latency to the lane operand register becomes five cycles, which is the
limit. The load port was registered in the same way. Its own bypass was
shallow enough for timing, but with only the index port delayed, a row's
first beat and a load's first beat offered in the same cycle would no longer
resolve row first (the bench's ``loads`` run failed on that case when tried).

2. Result
=========

The figures before and after are given in the following table (``make
place``, SS, func mode, ideal clocks).

==================  ==============  ==============
Figure              r01 (ff9bff7)   r02 (b059181)
==================  ==============  ==============
WNS                 -84.4 ps        +18.6 ps
TNS                 -7,899 ps       0
Hold WNS            -11.6 ps        -11.2 ps
Synthesized cells   39,448          39,264
Placed instances    not recorded    42,799
==================  ==============  ==============

The worst path is now inside the shared FP32 adder of scale and accumulate,
26 levels from ``u_scale_acc.u_add.total_q[26]`` to the result and
accumulator registers, at +18.6 ps (``r02_worst_setup.txt``). The worst path
from ``idx_*`` ends at ``u_index.skid_count[1]`` with +309 ps, and from
``ld_*`` at ``u_load.head_last_q`` with +241 ps.

Hold before the tree showed 154 endpoints, 59 of them at the codebook SRAM
address pins (worst -11.2 ps), the rest on port-to-flop paths. These are
repaired after the clock tree.

The bench (``signoff --only lock,design,bench``) still passes all twelve
runs with ``bench_sustained_pct`` = 81.5, and the mutation and coverage
checks pass (mutants 29 of 30 and 19 of 20, lines 99.9%, branches 99.6%).

The placed layout is ``r02_placement.png``.
