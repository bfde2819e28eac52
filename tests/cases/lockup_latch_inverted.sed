# Every lockup latch opens while its launching clock is high instead of low, so it passes the new
# bit at once and a late capturing clock takes it one cycle early; the kit has one drive strength of
# the positive latch, whatever size the layout gave the lockup latch
/sky130_fd_sc_hd__dlxtn_[0-9]* scan_lockup_[0-9]* (/,/;$/{
    s/sky130_fd_sc_hd__dlxtn_[0-9]*/sky130_fd_sc_hd__dlxtp_1/
    s/\.GATE_N(/.GATE(/
}
