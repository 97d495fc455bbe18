# Hold buffers of the capture mode: register pin, cell and instance name
# The reset pin reaches the first stage of its synchronizer in 0.05 ns at the
# fast corner, ahead of that flop's late clock leaf.
u_core_reset/stage1$_DFF_P_/D sg13g2_buf_1 u_core_reset/capture_hold
