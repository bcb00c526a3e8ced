# The first flop of chain 3 takes a constant in place of scan_in[3].
s/\.SCD(scan_in\[3\])/.SCD(1'b0)/
