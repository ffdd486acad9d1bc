s/^    \.core_reset_fabric (core_reset_fabric),$/    .core_reset_fabric (core_reset_fabric | ~hresetn),/
