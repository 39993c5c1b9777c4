s/^    assign input_forced = input_waits == 3'd4;$/    assign input_forced = 1'b0;/
