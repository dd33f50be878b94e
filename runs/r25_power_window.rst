r25: power and static drop of 1.3 and 1.4 over the rate window
==============================================================

The sign-offs of releases 1.3 and 1.4 took the power, and the static drop
at that power, as the mean over the whole workload run. That run is 5,249
cycles long. It offers 2,000 descriptors at four every five cycles,
measures its rates over 1,000 cycles, then drains and sends twelve latency
probes one at a time, so much of it runs far below the stated rates
(R68 in the review table). The configurations of both releases now give
``[power]`` the window in which the run measures its rates, cycles 1,827 to
2,827, that is 1,828 to 2,828 ns. Their bench prints no times, so ``make
power-windows`` runs it again with the two lines that print the window, as
the 1.5 bench does, and holds each configuration to the printed times. A
copy of the 1.3 configuration whose window starts one cycle later is
refused (``make power-windows-bad``).

Each layout was rebuilt from an empty build folder, byte for byte as
signed off (DEF md5 ``f1540a08...`` for 1.3 and ``2a0578c4...`` for 1.4),
and judged at commit ``a349483`` with ``signoff run CONFIG --only power,ir
--record``. The rest of their sign-offs was not run again, since
the layouts are unchanged.

Results
-------

===========================  ====================  ====================
Figure                       whole run (r20, r22)  rate window (r25)
===========================  ====================  ====================
1.3 power                    62.391 mW             79.109 mW
1.4 power                    62.393 mW             79.111 mW
drop on VDD (both)           1.78%                 2.31% (16.2 mV)
drop on VSS (both)           1.75%                 1.98% (13.9 mV)
===========================  ====================  ====================

::

    PASS  power        3 of 3 items passed, 464 s
            note: activity is counted from 1828 to 2828 ns of the run's 5249.62
    FAIL  ir           1 of 2 items passed, 828 s
            fail drop/VDD: 2.313 % (at most 2), 16.2 mV at clkbuf_0__019004_ (161.136, 150.39)
    figures: power_mw=79.109
    peak memory: 24.1 of 47.2 GB, wall 14 min, exit 1

Over the window the SRAMs' Liberty power rises to 9.57 mW (4.30 mW over
the whole run), beside the fixed 30 mW, since each calendar SRAM is written
and read at the sustained rate. Registers draw 18.68 mW, logic 12.44 mW and
the clock network 8.42 mW, because the rewriter's data stages load on
every beat there. The worst drop point is a clock buffer in the north band,
and its path splits into 4.4 mV on the M9 stripes, 4.4 mV on the M8
stripes and crossings, 4.4 mV on the M5 and M6 straps and the rest below
(``scripts/ir_split.py`` on the 1.3 run).

Both releases miss their power goal of 62.5 mW by 16.6 mW and the 2% drop
limit on VDD by 0.31 points. ``signoff/pending`` lists the four misses with
their figures, so 1.3 and 1.4 are not signed off for their power goal or
for the static drop, and four engines do not fit the appliance's 250 mW on
their figure (4 x 79.1 = 316 mW). ``runs/signoff.csv`` takes the new power
of each, so that the record check compares against it.
