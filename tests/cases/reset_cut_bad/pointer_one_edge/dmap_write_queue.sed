s/^      write_gray <= held_gray;$/      write_gray <= push_gray;/
