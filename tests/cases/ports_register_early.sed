s/wire write_now = write_accept_q & aw_valid_q & w_valid_q;/wire write_now = write_ready_q;/
s/wire       read_taken = read_accept_q & ar_valid_q;/wire       read_taken = read_ready_q;/
