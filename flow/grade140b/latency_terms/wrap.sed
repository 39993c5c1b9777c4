s/ - (head_pop ? {7'd0, takes(head_data)} : 10'd0);/ - (head_pop ? {6'd0, takes(head_data), 1'b0} : 10'd0);/
