Runs
====

Each row is one run that decided something. Times are in ns at the slow corner for
setup and the fast corner for hold; the area is the standard-cell area.

======================  =============  =========  =========  ========  ==========  =====  ===========  =======================
Run                     Stage reached  WNS clk    TNS clk    Hold      Overflow    DRC    Area (um2)   Record
======================  =============  =========  =========  ========  ==========  =====  ===========  =======================
sizing, NUM_STATES 2    synthesis      n/a        n/a        n/a       n/a         n/a    771,160      sizing.rst
sizing, NUM_STATES 4    synthesis      n/a        n/a        n/a       n/a         n/a    845,090      sizing.rst
sizing, NUM_STATES 8    synthesis      n/a        n/a        n/a       n/a         n/a    994,659      sizing.rst
place, 095728d          placement      -2.167     -101.8     0.027     not run     n/a    1,061,843    place_ba46e67.rst
place, ba46e67          placement      -0.912     -24.146    0.028     not run     n/a    1,059,267    place_ba46e67.rst
place, 745496f          placement      -0.100     -0.301     0.024     not run     n/a    1,008,451    place_745496f.rst
======================  =============  =========  =========  ========  ==========  =====  ===========  =======================
