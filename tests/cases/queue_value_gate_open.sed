s/^      .enable      (entry_write\[e\]),$/      .enable      (entry_write[e] || e == 3),/
