.. ============================================================================
.. rtl_freeze.rst : RTL freeze of bolsena_dcr
.. ============================================================================

==========
RTL freeze
==========

The RTL is frozen at commit ad61d8b. The files under rtl/ have not changed
since then, and the first full pass through the clock tree and routing
(run r009) is built from them. Any later change to rtl/ needs a reason
from a report, a review finding or a failing test, named in its commit
and in the run that follows it.

At freeze the testbench gave these figures on the frozen RTL:

=============================  ===========================  ==============
Figure                         Measured                     Run
=============================  ===========================  ==============
Bench runs                     10 of 10 pass                CI on 92d1170
Output interval per channel    16 cycles                    CI on 92d1170
Fit load, ramp start to last   12,195 cycles                CI on 92d1170
Mutants                        both items pass, 26 of 30    CI on 92d1170
                               and 18 of 20 caught; six     and the mutant
                               survivors, argued            runs of r008
                               equivalent in r008 and r010  and r010
Line coverage                  99.80%                       coverage run on
                                                            92d1170
Branch coverage                99.36%                       coverage run on
                                                            92d1170
=============================  ===========================  ==============

Four coverage exclusions stand in the sign-off configuration, each with
its reason. Coverage joins the CI run from this freeze on.
