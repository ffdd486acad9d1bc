s/^  assign table_busy = entry_address\[7\] ? table_busy_after : table_busy_next;$/  assign table_busy = entry_address[7] ? table_busy_next : table_busy_after;/
