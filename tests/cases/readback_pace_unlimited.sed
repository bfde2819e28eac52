# A readback entry enters the output FIFO in every cycle without a window word, whatever its count
s/free_cycle = ~beat_ok & (write_count <= 5'd2);/free_cycle = ~beat_ok;/
