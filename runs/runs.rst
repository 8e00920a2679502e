Runs
====

Each row is one run of ``make report``, placed and not routed, with setup at
SS and hold at FF before the clock tree (ideal clocks, 5% OCV).

=====  ==============  =======  ========  ==========  ========  ========  =========  ==========  =========
Run    Vt mapping      Stage    WNS (ps)  TNS (ps)    Hold ps   Overflow  DRC count  Area (um2)  Span (um)
=====  ==============  =======  ========  ==========  ========  ========  =========  ==========  =========
1      LVT RVT SLVT    placed   -24.6     -1,048      -54.1     none      none       8,124       not run
2      LVT RVT         placed   -54.1     -4,944      -49.9     none      none       8,141       37.96
3      LVT RVT         placed   -88.8     -83,447     -49.7     none      none       8,144       37.48
=====  ==============  =======  ========  ==========  ========  ========  =========  ==========  =========

Run 3 used smaller placement regions and was reverted. Runs 1 and 2 are
described in the record Placement runs: threshold voltage mix.
