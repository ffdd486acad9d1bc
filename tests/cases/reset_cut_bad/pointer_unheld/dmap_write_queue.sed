s/^    else if (~fabric_reset)$/    else/
s/^      write_gray <= push_gray;$/      write_gray <= push_next;/
