# SRAM clock pins held to 10 ps of the register mean and the handshakes to 1 ps, which a routed
# tree misses.
set macro_share 0.0
set macro_least 0.010
set handshake_apart_max 0.001
