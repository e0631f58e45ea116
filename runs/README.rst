.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

=================
Portrush-XLT runs
=================

Each run that decided something has a record in this folder. The table lists
every run in order; WNS and TNS are setup at SS, hold is the worst hold slack
at FF, and overflow is global-route overflow.

===  ========  ==========  =========  ==========  ========  ========  =====  ===========  ================
Run  Commit    Stage       WNS (ps)   TNS (ps)    Hold      Overflow  DRC    Area (um2)   Record
===  ========  ==========  =========  ==========  ========  ========  =====  ===========  ================
1    283cc28   placement   +23.8      0           +0.15     --        --     50,642       r01_first_flow
1    283cc28   route       +4.07      0           -0.50     0         0      52,910       r01_first_flow
===  ========  ==========  =========  ==========  ========  ========  =====  ===========  ================
