s/^    held_valid <= taken_valid \& ~fabric_reset;$/    held_valid <= 1'b0;/
s/^      staging <= staging_held;$/      staging <= staging_taken;/
s/^    if (held_valid \& ~fabric_reset) begin$/    if (taken_valid \& ~fabric_reset) begin/
s/^      staging_row <= held_row;$/      staging_row <= taken_row;/
