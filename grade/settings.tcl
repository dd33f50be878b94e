# Layout settings of the 1 GHz grade over flow/config.tcl
#
# Sourced at the end of flow/config.tcl when SETTINGS_FILE names this file. The
# outline, the pins and their order, the macros and the supply bumps are the
# 800 MHz block's and are not set here. Each setting says which finding of the
# grade's starting point (Specification, The 1 GHz grade) it answers.

# Setup: the flow's repair keeps a margin of its own over the sign-off timer,
# whose slack came within about 2 ps of the flow's on the 1.1 layout.
set setup_margin 20

# Clock tree: 1.0 and 1.1 had about 1 to 1.5 ps of insertion left under 350 ps
# at SS. SLVT buffers take some 40 ps off a tree of this size and leave the
# margin to the chip's clock unit.
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_clock_buffer BUFx4_ASAP7_75t_SL
