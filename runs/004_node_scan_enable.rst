==================================================
Run 004: Global route: scan enable and clock feeds
==================================================

The tree of run 003 was routed globally with a slew margin of 30%, which
repairs data nets to the ECO revision's 140 ps. Routing was clean and
timing met, but the report held 4,799 transition violations.

Cause
=====

Every violation but a few sat on one net::

    Pin                                        Limit    Slew     Slack
    u_state_store/xout_data[44]$_DFFE_PP_/SE   200.00 43077.03 -42877.03

``scan_en`` drives 4,784 scan flops and clock gates straight from its
port. Both modes hold it constant by case analysis, so ``repair_design``
never buffered it, at placement or later.

Fix
===

The tree hook lifts the case analysis on input ports with over 100 loads,
runs ``repair_design`` (584 buffers on 27 nets) and reads the SDC again.
The next global route showed a second fault, 15 violations at the inputs
of the buffer copies of run 003::

    clock_leaf_buffer_31/A    200.00  397.61 -197.61 (VIOLATED)

The copies below the skid buffer's clock gate hung on one feed net that
ran across the partition. That led to the clock gate copies of run 005.

The table below gives both global routes.

=========================  ==============  ================
Figure                     13492d1         scan_en buffered
=========================  ==============  ================
overflow                   0               0
worst setup slack          +18.7 ps        +18.8 ps
TNS                        0               0
transition violations      4,799           15
design area                12,191 um2      12,275 um2
=========================  ==============  ================

The worst hold slack of the first route was not kept. Its report counted
no hold violation.
