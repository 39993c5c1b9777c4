s/({1'b0, word_used} + {1'b0, word_in_flight}) < 4'd4;/({1'b0, word_used} + {1'b0, word_in_flight}) < 4'd2;/
