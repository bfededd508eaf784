# ring_clk is left ideal on a database with a built tree, which the clock tree check must report.
unset_propagated_clock [get_clocks ring_clk]
