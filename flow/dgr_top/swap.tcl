# SWAP TARGETS
# The flow's margin at every endpoint. Flat timing places the port budgets' reference among all
# registers, the tiles' included, whose mean arrival was 18.1 ps after the top's own at SS in run 62
# (flat_clock.txt: 556.1 ps over 26,184 tile registers, 538.0 ps over 14,749 top registers), so a path
# from an input port starts about 12 ps later there than here. Those paths get 15 ps more.
set swap_setup_target 10
set swap_input_allowance 15
set swap_rounds 4
set swap_skew_margin 5
# Both sign-off modes hold scan_en by case analysis
set swap_constant_inputs {scan_en}
# Hold at the clock: a hold miss that no data cell can mend gets the clock cells that its two registers
# do not share. Its aim is 1 ps, against the extraction's small differences from sign-off's (hold
# +0.32 ps in both on run 63). The port registers may then come to the skew bound less 0.5 ps: the
# flow's measure of port skew was within 0.05 ps of sign-off's on run 63 (45.9 and 45.93 ps at FF).
# A clock cell over more than 256 registers is not tried.
set swap_hold_target 1
set swap_clock_hold_skew_margin 0.5
set swap_clock_hold_registers 256
# Buffers that may become the kit's hold buffer of the same outline and flavour where a hold miss has no
# cell left to slow, and the first metal's spacing (0.018 um) that a via landing keeps from the hold
# buffer's obstructions. The kit's rule keeps fractional-drive cells out of repair's own choice; this
# swap takes one only in place of a routed buffer of the same outline.
set swap_hold_cells {BUFx2 HB2xp67}
set swap_m1_spacing 0.018
