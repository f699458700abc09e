s/^\( *\)fresh_q <= '0;$/\1fresh_q <= 2'b01;/
s/^\( *\)fresh_q <= insert;$/\1fresh_q <= insert | 2'b01;/
