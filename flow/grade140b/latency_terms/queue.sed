s/ \&\& queue_used <= 4'(QUEUE_WORDS - 4);$/;/
