# A readback entry enters the output FIFO only while it holds at most one entry
s/free_cycle = ~beat_ok & (write_count <= 5'd2);/free_cycle = ~beat_ok \& (write_count <= 5'd1);/
