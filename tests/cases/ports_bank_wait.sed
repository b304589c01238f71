s/wire       store_go = word_valid & store & ~abandon & ~rst;/wire       store_go = word_valid \& store \& ~bank_busy \& ~abandon \& ~rst;/
