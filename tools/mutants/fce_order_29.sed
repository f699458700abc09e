s/^\( *\)\.clk         (clk),$/\1.clk         ((lane == 3 \&\& slot == 30) ? ~clk : clk),/
