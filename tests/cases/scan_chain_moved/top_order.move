2 u_part0/scan_in[2]
