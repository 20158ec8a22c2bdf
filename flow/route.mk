# Global routing settings, read by flow/config.mk; the stock settings for now
