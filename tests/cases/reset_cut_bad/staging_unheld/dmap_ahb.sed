s/^    if (staging_pending \& ~fabric_reset)$/    if (staging_pending)/
