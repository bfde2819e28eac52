# Every lockup latch opens while its launching clock is high instead of low, so it passes the new
# bit at once and a late capturing clock takes it one cycle early
/sky130_fd_sc_hd__dlxtn_[0-9]* scan_lockup_[0-9]* (/,/;$/{
    s/sky130_fd_sc_hd__dlxtn_\([0-9]*\)/sky130_fd_sc_hd__dlxtp_\1/
    s/\.GATE_N(/.GATE(/
}
