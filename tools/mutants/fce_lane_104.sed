s/^\( *\)update_q <= 1'b0;$/\1update_q <= finish_read;/
