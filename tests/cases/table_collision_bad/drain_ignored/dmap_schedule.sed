s/^  assign table_busy_next\[1\] = (group_valid & (slot\[4:1\] != 4'd0)) | (drain != 2'b00);$/  assign table_busy_next[1] = group_valid \& (slot[4:1] != 4'd0);/
