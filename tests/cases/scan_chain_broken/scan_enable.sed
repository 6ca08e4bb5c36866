/^ SDFH[^ ]* \\g_lane\[0\]\.u_lane\.g_bank\[0\]\.g_half\[0\]\.stored\[0\]\$_DFF_P_ /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
