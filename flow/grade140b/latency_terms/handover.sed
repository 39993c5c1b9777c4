s/ + 10'd1 + {7'd0, escapes({1'b0, mb_increment} + {1'b0, decider_skip_bound})};/ + 10'd1;/
