# atu_req.sv with the beat queue's valid bits left out of the core reset
/^      entry_valid_q <= '0;$/d
