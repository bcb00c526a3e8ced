s/if (enabled\[j\] && code\[j\] == code\[k\])/if (enabled[j] \&\& !beyond[j] \&\& code[j] == code[k])/
