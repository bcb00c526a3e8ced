s/^      .enable      (entry_load\[e\]),$/      .enable      (entry_load[e] || e == 3),/
