/^ SDFH[^ ]* \\u_capture\.g_sub\[0\]\.input_word\[246\]\$_DFF_P_ /s/\$_DFF_P_ /$_DFF_P_clone /
