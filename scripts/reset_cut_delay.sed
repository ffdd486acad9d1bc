/^  dmap_reset_sync u_reset_sync_fabric_core ($/i\
  logic hresetn_core_delayed;\
\
  always_ff @(posedge clk)\
    hresetn_core_delayed <= hresetn_registered;\

s/^    \.reset_n   (hresetn_registered),$/    .reset_n   (hresetn_core_delayed),/
