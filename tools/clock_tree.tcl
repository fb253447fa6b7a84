# Limits of laypnr's tree builder, sourced by the clock tree stage
# Without -max_skew the builder spends skew on timing. With a limit of 50 ps the gated
# registers spread over 38 ps and the macros, 40 ps ahead of them, took the whole spread past
# 80 ps. A limit of 30 ps kept it at 72. -max_sink_slew keeps the register clock pins within
# sign-off's 60 ps at the typical corner. The builder takes its slew aim for the rest of the
# tree from the constraints' set_max_transition -clock_path (60 ps, met at SS), and reports it
# as LPN-0154. Without that limit it held only the register pins, and nets between its
# levels reached 70 to 77 ps at SS. A layout built to an aim below the limit gives the builder
# that aim in both places.
set clock_tree_limits [list -max_skew 30 -max_sink_slew [expr {$clock_slew_aim ne "" ? $clock_slew_aim : 60}]]

# The fine gates that the clock tree stage moved beside their registers are leaves of the tree,
# so the builder puts no buffer behind them.
set_cts_config -leaf_gates $leaf_gates
