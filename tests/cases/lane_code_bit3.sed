s/enabled\[k\] = 32'(code\[k\]) < NUM_BANKS;/enabled[k] = 32'(k == 1 ? code[k] | 4'b1000 : code[k]) < NUM_BANKS;/
