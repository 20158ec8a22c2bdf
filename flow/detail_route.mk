# Detailed routing and fill-cell settings, read by flow/config.mk; the stock settings for now
