s/^    \.enable      (complete),$/    .enable      (1'b1),/
