s/share_parser_q <= (parser_pending \&\& !decide) ? share_value : 3'd0;/share_parser_q <= (parser_pending \&\& !decide) ? share_value : (decide ? 3'd0 : share_parser_q);/
