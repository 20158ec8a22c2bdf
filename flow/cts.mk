# Clock tree settings, read by flow/config.mk

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Hold margin for the repairs after the tree and after global route, in ps. A chain link
# between two flops of one leaf holds by about +13 ps at FF on placement parasitics; a margin
# of 20 ps put 6,094 buffers on such links in run 03a, and 8 ps left one path 0.8 ps short
# after route in run 03 (runs/full_03.rst), so the margin is 10.
export HOLD_SLACK_MARGIN      = 10
