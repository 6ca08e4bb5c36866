s|/final/ckd_part\.odb$|/route/ckd_part.odb|
