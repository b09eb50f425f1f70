# core_clk skew ECO (flow/lib/eco_skew.tcl) after routing
# skew limit of core_clk across its balanced tree, as scripts/clock_report.tcl measures it
set clock_skew_limit_ps 80
# the window that the ECO aims at lies this much inside the limit
set eco_skew_margin_ps 6
# setup slack, at SS in func mode, that no swap may take the block under (or under its slack before the ECO,
# if that is lower); the hold ECO that follows also takes setup slack
set eco_skew_setup_floor_ps 6
set eco_skew_rounds 6
# a swap that leaves as many sinks below the window is kept only if it gives them this much more time in all
set eco_skew_step_ps 1.0
# in the fast pass, a swap's change at FF times this stands for its change at SS (SS delays of the tree run
# about 1.35 times those at FF on this block)
set eco_skew_fast_to_slow 1.6
