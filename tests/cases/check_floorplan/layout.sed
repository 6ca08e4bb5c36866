s/\(fakeram7_64x28 + FIXED ( 0 [0-9]* )\) FN ;/\1 N ;/
/^ *- dfi_rddata_b\[0\] /,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 1000 )/
s/^\(ROW ROW_0 [a-z0-9_]* \)0 /\127 /
