s/^    end else if (~fabric_reset) begin$/    end else begin/
s/^      write_gray <= held_gray;$/      write_gray <= push_next;/
