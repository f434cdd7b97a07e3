.. ===========================================================================
.. top_trial.rst : first top run through placement
.. ===========================================================================

=================================
Top trial run: through placement
=================================

1 Run
=====

``make lane-views top-place`` on 4 threads, with lane views written from the
placed lane database (one session a corner, clock tree path dropped because
the lane had no tree yet). Timing is at the slow corner in the flow's mode
with ideal clocks. The SDC was a scratch copy of the committed one with the
driving cell changed to ``BUFx4_ASAP7_75t_L``.

2 Result
========

The floorplan is derived from the lane's LEF. Four lane widths, three 10 um
channels and the margins give a die of 466.56 x 233.28 um, with a spine 81.9
um tall. Lanes 0 to 3 sit above the spine and lanes 7 to 4 below it, mirrored.
SRAM p and SRAM 7 - p sit in the middle band of each lane column with their
pin edges facing each other across a 12 um channel.

The top's own paths are listed below, by interface.

======================================  ==========
Path                                    Slack
======================================  ==========
ADC pins to input register              +303.3 ps
Feed registers to lane pins             +433.1 ps
Lane pins to output register            +404.3 ps
Output register to pins                 +143.2 ps
Top logic to SRAM pins                  +365.6 ps
SRAM pins to top logic                  +417.9 ps
Worst, estimator control to row buffer  +43.8 ps
======================================  ==========

The top's own logic has 14,714 cells after synthesis and 17,463 after
placement, of which 3,486 are buffers. Global route estimates no overflow on
any layer (M6 29.7% used, M7 1.9%).

3 Failures seen and their fixes
===============================

The first placement showed a worst slack of -4,296 ps and a TNS of -169 ns.
The cause was the reset's max delay, which had no end point and so also bound
the asynchronous paths from ``rst_n`` and ``presetn`` through the reset
synchronizers to ``out_valid`` and ``pready``. A path from the held APB
request to the estimator was also timed at 0.1 ns because the held-data bound
did not match it. Both were corrected in the constraints.

Synthesis merged the 2,048 feed register bits into 536 flops, since the lane
windows overlap. Timing meets with the merged registers, but the plan places
one feed register per lane at its port edge, and this is open.

After the corrections the top was placed again with the committed
constraints (``top-trial-3``). The figures per mode are listed below, at the
slow corner with ideal clocks.

=========  ========  ===============  ==========
Mode       Clock     Setup WNS / TNS  Hold WNS
=========  ========  ===============  ==========
rate_a     clk_ra    -6.75 / -10.90   +0.78
rate_b     clk_rb    +105.42 / 0      +0.78
flow       pclk      +167.46 / 0      +15.61
shift      scan_clk  -365.93 / -621   +0.78
=========  ========  ===============  ==========

The ``clk_ra`` misses are ``scan_out[10]`` and ``scan_out[12]`` against their
port budget, which the flow now times. The ``scan_clk`` miss is the path from
``test_mode`` through the reset synchronizers' bypass to ``out_valid`` and
``pready``, half a ``scan_clk`` period at each end. Both are open.

4 Not checked
=============

Clock tree, routing and sign-off were not run at the top. Figures rest on the
SRAM's typical-only Liberty for its paths and are estimates there.
