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

# core_clk insertion ECO (flow/lib/eco_clock.tcl) on the parasitics after the hold ECO's routing
# insertion limit of core_clk at SS, as scripts/clock_report.tcl measures it (late arrival, 5% OCV)
set clock_insertion_limit_ps 350
# the ECO aims this far inside the limit, for the change that routing the resized cells' nets brings
set eco_clock_margin_ps 1.5
# setup and hold slack that no change may take the block under (or under its slack before the ECO, if lower);
# the setup floor serves the skew ECO's passes in this stage too. The skew ECO before the hold ECO keeps
# 6 ps of setup for the hold ECO's cells and routing; here only the resized cells' nets are routed again,
# and the other changes are flavour swaps that keep every wire
set eco_clock_setup_floor_ps 3
set eco_clock_hold_floor_ps 5
set eco_clock_rounds 4
# a change is tried only if it lowers the latest arrival by more than this
set eco_clock_step_ps 0.2
