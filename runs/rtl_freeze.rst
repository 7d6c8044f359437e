.. ============================================================================
.. rtl_freeze.rst : RTL freeze of bolsena_dcr
.. ============================================================================

==========
RTL freeze
==========

1. Freeze
=========

The RTL is frozen at commit ad61d8b. The files under rtl/ have not changed
since then, and the first full pass through the clock tree and routing
(run r009) is built from them. Any later change to rtl/ needs a reason
from a report, a review finding or a failing test, named in its commit
and in the run that follows it.

The testbench gave the figures below on the frozen RTL.

=============================  ===========================  ==============
Figure                         Measured                     Run
=============================  ===========================  ==============
Testbench runs                 10 of 10 pass                CI on 92d1170
Output interval per channel    16 cycles                    CI on 92d1170
Fit load, ramp start to last   12,195 cycles                CI on 92d1170
Mutants                        Both items pass, with 26 of  CI on 92d1170
                               30 and 18 of 20 caught. The  and the mutant
                               six survivors were argued    runs of r008
                               equivalent in r008 and r010  and r010
Line coverage                  99.80%                       coverage run on
                                                            92d1170
Branch coverage                99.36%                       coverage run on
                                                            92d1170
=============================  ===========================  ==============

Four coverage exclusions stand in the sign-off configuration, each with
its reason. Coverage joins the CI run from this freeze on.

2. Changes after freeze
=======================

Two changes have been made to rtl/ since the freeze. The first is in
rtl/dcr_coef_store.sv (commits a2fc6a9 and be1dc66, merged in 782d5b2).
Its reason is the failing testbench run test=short_chirps (review findings
34 and 37). In that run a ramp start five cycles before word 0 of a new set
found the set committed, while word 0 reached the chirp generator 36 cycles
after the pulse. A set, from a fit or from the ring, is now committed in
the cycle after its word 13 write, and a ramp start accepted in that cycle
refuses the commit. The layout runs r009 to r016 are built from the RTL
before the change, so the next layout is built again from synthesis.

The testbench gave the figures below on the changed RTL, in a partial
sign-off run (lock, design, bench, mutants and coverage) on commit
5f40af2.

=============================  ===========================
Figure                         Measured
=============================  ===========================
Testbench runs                 10 of 10 pass, 57.3 s
Output interval per channel    16 cycles
Fit load, ramp start to last   12,195 cycles
Mutants                        86.7% of all and 95% in
                               control caught. The five
                               survivors are those argued
                               equivalent in r008 and r010
Line coverage                  99.52%
Branch coverage                99.24%
=============================  ===========================

The second change is in rtl/dcr_nco.sv. Its reason is a bench check that
failed, an NCO start from a clear NCO_RUN with no ramp start (specification,
section 3). With IF_WORD at 0x20000000, a constant level on every channel
and CTRL written with NCO_RUN set, the link data matched no start cycle in
the window in which the write can take effect, because every phase word
was one IF_WORD ahead::

    ERROR 19554.0 ns: NCO start from a clear NCO_RUN: link data of blocks 0 to 96 match no start at stream samples 498 to 599; closest start 526 differs at block 37: got 000cfff7fff30008 ffed000cfff70005 expected 0002fff1fffd000e fffb0015fffe000a

The IF phase register stepped by IF_WORD in the edge at which the NCO's
run flag rose, so the first sample whose LO is not zero carried IF_WORD
instead of zero. It now loads zero in that edge, as it does at a restart.
The difference registers start from zero and step to zero until the first
restart, so only theta was affected. The check runs at the start of
test=profiles, and the reference model gives the phase words before the
first restart (test_nco_run). After the change every run passes and
test=profiles prints::

    NOTE  19554.0 ns: NCO start from a clear NCO_RUN: blocks 0 to 96 match a start at stream sample 526, window 498 to 599, 1 matching start(s)

The layout of run r023 is built from this RTL. The figures below come from
partial sign-off runs (design and bench, coverage, mutants) beside that
layout.

=============================  ===========================
Figure                         Measured
=============================  ===========================
Testbench runs                 10 of 10 pass
Output interval per channel    16 cycles
Fit load, ramp start to last   12,195 cycles
Mutants                        86.7% of all and 95% in
                               control caught. The five
                               survivors are those argued
                               equivalent in r008 and r010
Line coverage                  99.52%
Branch coverage                99.24%
=============================  ===========================
