dict set insertion_limit core_clk 450.0
