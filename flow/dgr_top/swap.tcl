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
