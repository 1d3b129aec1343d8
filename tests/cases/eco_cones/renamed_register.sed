s/\\u_tap\.ir_shift_q\[3\]\$_DFFE_PN0P_ /\\u_tap.ir_shift_q_renamed[3]$_DFFE_PN0P_ /
