Layout checks: wires missing from the clock arrivals
====================================================

The integration notes compare the clock insertion delay of the layout checks
(``make checks``) with sign-off's, and the two disagreed by 0.565 ns on
``clk`` at the slow corner (0.896 against 1.461 ns). A path report from the
check's own session showed every net carrying its pin loads alone: the root
buffer of ``clk`` drove 16 fF where sign-off's report has 127 fF.

Cause and fix
-------------

The checks extract the final DEF in OpenROAD, and OpenROAD's timer does not
take the extracted wires until they are read back as SPEF. The check session
now writes the extraction to a temporary SPEF and reads it before timing. The
layout, the constraints and the limits of the checks are unchanged.

From the same final DEF (the one that sign-off run ``full_fifth`` read),
functional mode:

==========================================  =========  =========
Figure                                      Before     After
==========================================  =========  =========
``clk`` mean arrival, slow                  0.896 ns   1.407 ns
``clk`` mean arrival, fast                  0.388 ns   0.654 ns
``clk`` register skew, slow                 0.301 ns   0.248 ns
``ring_clk`` mean arrival, slow             0.445 ns   0.639 ns
SRAM clock lead over the mean, slow         0.43 ns    0.52 to 0.55 ns
SRAM clock lead over the mean, fast         0.19 ns    0.22 to 0.25 ns
worst ``clk`` port register from the mean   0.172 ns   0.098 ns (limit 0.218)
==========================================  =========  =========

Sign-off's mean arrival of ``clk`` is 1.461 ns at the slow corner. The
remaining 0.05 ns comes from the platform's extraction rules and the via
resistance of the technology LEF, which sign-off replaces with its own. The
checks pass in both modes at both corners, as before.

The earlier run record of the routed layout quoted the old figures (0.896 ns
mean, 0.43 ns lead); they were read without wires. The flow's own stage
reports are not affected: the layout tool annotates its extraction directly,
and its slack after routing (+0.540 ns) lies within 0.02 ns of sign-off's.
