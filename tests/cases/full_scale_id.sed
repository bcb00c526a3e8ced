s/4'(NUM_BANKS - 8), 4'h2}/4'(NUM_BANKS - 8), 4'h1}/
