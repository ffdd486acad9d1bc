s/^    if (taken_valid \& ~fabric_reset) begin$/    if (taken_valid) begin/
s/^    held_valid <= taken_valid \& ~fabric_reset;$/    held_valid <= taken_valid;/
s/^    if (held_valid \& ~fabric_reset) begin$/    if (held_valid) begin/
