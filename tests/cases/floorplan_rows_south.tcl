# Every bank row with its pins south, as at 8 banks.
set facing_rows 0
