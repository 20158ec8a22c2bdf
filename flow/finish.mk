# Fill, final report and GDS settings, read by flow/config.mk; the stock settings for now
