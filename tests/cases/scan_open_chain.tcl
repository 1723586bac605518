# Scan chain with an open link

# Chain 9 loses the scan input of its last flop, so scan_out[9] no longer follows scan_in[9].
set open_chain 9
