/^      read_active <= 1'b0;$/d
