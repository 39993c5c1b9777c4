s/{1'b0, step_valid \&\& step_kind != STEP_TAIL}/{1'b0, step_valid}/
