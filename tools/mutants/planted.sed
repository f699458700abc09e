s/^\( *\)grant_valid <= grant_now;$/\1grant_valid <= 1'b1;/
