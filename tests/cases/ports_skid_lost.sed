s/skid_valid_q <= skid_valid_next;/skid_valid_q <= 1'b0;/
