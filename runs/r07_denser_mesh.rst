r07: denser supply mesh, two attempts on the r06 drop
=====================================================

Both attempts changed only the mesh settings in ``flow/config.tcl`` of a
clone of commit ``5e165aa`` and rebuilt floorplan to GDS there. Each was
judged with ``signoff run --only grid,power,ir,drc``. Neither setting is
committed, because neither meets 2% and no whole sign-off run has covered
it.

=======================================  =========  =========  =========
mesh                                     VDD drop   VSS drop   DRC
=======================================  =========  =========  =========
r06: M8 and M9 at 16.2 um pitch          3.91%      4.13%      0
M8 and M9 at 5.4 um pitch                89.7%      91.8%      0
M8 at 16.2 um, M9 at 5.4 um pitch        2.28%      2.54%      0
=======================================  =========  =========  =========

With both layers at 5.4 um the M8 straps, which run the same way as M6,
covered most of the places where the M6 straps climb to M9, so the stacks
were left out and the lower grid hung on a few of them. The drop map then
grew steadily from the south-west corner. Keeping M8 at 16.2 um restored the
stacks and cut the drop by about 40%. The worst point stays over the north
calendar SRAM ``g_bank[4]`` (10.5, 158.5 um), 23 um above the top row of
bumps.

Not yet tried: wider M5 straps over the calendar rows (the SRAMs draw their
2 mW through 0.12 um M5 straps), and a bump map with a row over the north
band, which the chip's bump plan would have to give. Timing and routing of
the M9 setting were not checked.
