rtl/htp_sync.v
rtl/htp_reset_sync.v
rtl/htp_clock_gate.v
rtl/htp_sram_512x32.v
rtl/htp_async_fifo.v
rtl/htp_framer.v
rtl/htp_equalizer.v
rtl/htp_divider.v
rtl/htp_normalizer.v
rtl/htp_orbit.v
rtl/htp_turn_buffer.v
rtl/htp_packet.v
rtl/htp_core.v
