/^ ckd_part u_part3 (/,/);/s/\.rdi_retry(/.rdi_retry_x(/
