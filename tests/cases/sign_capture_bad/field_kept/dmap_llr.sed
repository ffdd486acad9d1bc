s/assign llr_out\[5 \* f +: 5\] = sign_tone ?/assign llr_out[5 * f +: 5] = (sign_tone \&\& f != 3) ?/
