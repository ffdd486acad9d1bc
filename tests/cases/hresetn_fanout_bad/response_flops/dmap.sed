s/^    \.hready            (hready),$/    .hready            (hready \& hresetn),/
