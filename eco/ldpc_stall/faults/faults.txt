# patch name, run, and the start of the message with which the patched run must stop
stall_next_state registers LDPC_STALL reads 1 after a beat taken on its first edge
stall_status_bit registers LDPC_STALL reads 0 after a one-edge stall, expected 1
stall_clear_on_read registers LDPC_STALL reads 0 after a one-edge stall held over a STATUS read
stall_old_id registers reset value: register 00 reads 46525803, expected 46525804
stall_bist_gate bist LDPC_STALL reads 0 after a stall at the edge before BIST entry
stall_no_count_clear resets LDPC_STALL reads 1 after COUNT_CLEAR, expected 0
stall_held_read resets LDPC_STALL reads 0 after a stall held over a STATUS read
stall_set_wins resets LDPC_STALL reads 1 after a stall in the clearing cycle of COUNT_CLEAR, expected 0
stall_clear_level resets LDPC_STALL reads 0 after a stall two edges after the clearing cycle of COUNT_CLEAR, expected 1
stall_no_sym_reset resets LDPC_STALL reads 1 after sym_rst_n alone, expected 0
stall_cfg_reset reset_config LDPC_STALL reads 0 after cfg_rst_n alone, expected 1
