/^ SDFH[^ ]* \\u_retry\.g_queue\[0\]\.entry\[10\]\$_DFF_P_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
