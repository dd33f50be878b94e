r02: synthesis and placement at a 64-byte window
================================================

Commit ddb11a5 set the window to 64 bytes. Synthesis and placement were run
again on the same floorplan, 8 threads.

============================  ==========  ==========
figure                        r01 (128)   r02 (64)
============================  ==========  ==========
synthesized cells             71,827      70,560
flops                         18,245      18,224
placed standard cells         76,043      75,061
utilization at placement      52.9%       53.1%
worst setup slack, clk        +32.2 ps    +56.2 ps
TNS                           0           0
============================  ==========  ==========

Synthesis alone reports -85.9 ps before repair, by ideal clocks and a
fan-out wire estimate. Placement with repair closes it. Every one of 1,443
port registers sits within 15 um of its pin, and each calendar channel holds
its 276 macro-net cells and nothing else. The placed size stays 50% above the
specification's 50,000 instances, for the reason given in r01.
