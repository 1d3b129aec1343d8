s/\\u_tap\.u_valid_sync\.q\$_DFF_PN0_ /\\u_tap.u_valid_sync.q_renamed$_DFF_PN0_ /
