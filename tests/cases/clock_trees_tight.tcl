# Handshake registers held to 50 ps, which the first routed layout misses by 16 ps.
set handshake_apart_max 0.050
