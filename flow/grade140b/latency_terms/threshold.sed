s/^    assign pack_behind = owed_q > THRESHOLD \&\& !end_wait_q;$/    assign pack_behind = owed_q > 4'd8 \&\& !end_wait_q;/
