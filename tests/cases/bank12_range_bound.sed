s/32'(row\[k\]) \* NUM_BANKS + 32'(code\[k\]) > 255;/32'(row[k]) * NUM_BANKS + 32'(code[k]) > 256;/
