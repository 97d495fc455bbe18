# Flop that ends each re-stitched scan chain
# Each is the control flop (a count, flag or handshake bit) nearest to its
# chain's scan-out path among those that the chain's own domain reset clears
# (ranked in reports/dft_change.txt). Chains 0 and 7 ended on flops without
# reset. Chain 5 ended on a data word, which the four-state simulation sees
# unknown once words from unwritten SRAM reach it.
0 u_capture/skip_count[2]$_DFFE_PN0P_
5 u_canceller/queue_valid[1]$_DFF_PN1_
7 u_regport/reg_ack$_DFFE_PN0P_
