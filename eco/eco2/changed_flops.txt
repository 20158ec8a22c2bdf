# Flops whose D the ECO moves onto a spare inverter
u_cfg/frame_flags\[1\]$_DFFE_PP_
u_cfg/frame_flags\[2\]$_DFFE_PP_
u_cfg/frame_flags\[4\]$_DFFE_PP_
u_cfg/frame_flags\[5\]$_DFFE_PP_
