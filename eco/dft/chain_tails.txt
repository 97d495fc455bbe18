# Flop that ends each re-stitched scan chain
# Each is the flop nearest to its chain's scan-out path among those that the
# chain's own domain reset clears (ranked in reports/dft_change.txt).
0 u_capture/skip_count[2]$_DFFE_PN0P_
7 u_regport/reg_ack$_DFFE_PN0P_
