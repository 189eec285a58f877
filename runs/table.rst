Runs
====

=================================  ==================  ========  ======  ========  ========  =========  ==============
run                                stage reached       WNS (ns)  TNS     hold      overflow  DRC count  area (um2)
=================================  ==================  ========  ======  ========  ========  =========  ==============
placement_first                    detailed placement  +0.96     0       -0.64     0         not run    1,984,001
channel_regions, registers only    detailed placement  -0.40     -5.03   not read  20,043    not run    not read
channel_regions, gates by nets     detailed placement  +0.89     0       not read  13,041    not run    not read
=================================  ==================  ========  ======  ========  ========  =========  ==============

WNS and TNS are setup on core_clk at the slow corner with ideal clocks, hold
is the worst hold slack at the same corner, overflow is in global-route edges
and area is the design area with the SRAMs. Each row's record names its
command and tree.
