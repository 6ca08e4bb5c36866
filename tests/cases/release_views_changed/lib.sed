/^library (ckd_part_slow) {$/a\
  date : "Mon Dec 21 10:00:00 2026" ;
